# scan clock
create_clock -name clk_1g -period 10000 [get_ports clk_1g]
set_clock_uncertainty -setup 300 [get_clocks clk_1g]
set_clock_uncertainty -hold 10 [get_clocks clk_1g]

# the scan clock leaves on the transmit clock port, as clk_250 does in functional mode
create_generated_clock -name tx_clk -source [get_ports clk_1g] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 300 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# shift mode passes clk_1g through the clock muxes to every register
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# every port on the scan clock
set scan_inputs [get_ports {ing_valid ing_data[*] ing_keep[*] ing_head ing_last ing_discard tod[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] tx_tready scan_en scan_in[*]}]
set scan_outputs [get_ports {ing_ready ing_space cfg_rvalid cfg_rdata[*] tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast scan_out[*]}]
set scan_outside [at_mean_arrival clk_1g]
set_input_delay {*}$scan_outside -max 4500 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4500 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# The scan enable and the chains cross the top from the west edge, and the top keeps 600 ps of the
# tester's 4.5 ns for that.
set_input_delay {*}$scan_outside -max 5100 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 5100 [get_ports scan_out[*]]

# raw core reset: asserted at any time, released through the reset synchronizer
set_max_delay 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
