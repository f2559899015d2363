# core clock
create_clock -name clk_1g -period 1000 [get_ports clk_1g]
set_clock_uncertainty -setup 30 [get_clocks clk_1g]
set_clock_uncertainty -hold 10 [get_clocks clk_1g]

# divided clocks on the clock muxes after the divider
set mux_500 [get_pins u_divider.u_mux_500.u_mux/Y]
set mux_250 [get_pins u_divider.u_mux_250.u_mux/Y]
create_generated_clock -name clk_500 -source [get_ports clk_1g] -divide_by 2 $mux_500
create_generated_clock -name clk_250 -source [get_ports clk_1g] -divide_by 4 $mux_250
set_clock_uncertainty -setup 60 [get_clocks clk_500]
set_clock_uncertainty -setup 120 [get_clocks clk_250]
set_clock_uncertainty -hold 10 [get_clocks {clk_500 clk_250}]

# forwarded transmit clock
create_generated_clock -name tx_clk -source $mux_250 -master_clock clk_250 -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 120 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# functional mode: the clock muxes pass the divider
set_case_analysis 0 [get_ports test_mode]

# functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# ingress, time and configuration buses, registered on both sides
set core_inputs [get_ports {ing_valid ing_data[*] ing_keep[*] ing_head ing_last ing_discard tod[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {ing_ready ing_space cfg_rvalid cfg_rdata[*]}]
set core_outside [at_mean_arrival clk_1g]
set_input_delay {*}$core_outside -max 700 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports carry no functional data. The top takes 400 ps of the core period to carry a chain between a
# partition and the west edge, which is 400 um from port 3.
set_input_delay {*}$core_outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# transmit port, against the forwarded clock at its pin
set transmit_outputs [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]
set_output_delay -clock tx_clk -max 1650 $transmit_outputs
set_output_delay -clock tx_clk -min -50 $transmit_outputs
set_input_delay -clock tx_clk -max 1700 [get_ports tx_tready]
set_input_delay -clock tx_clk -min 0 [get_ports tx_tready]

# raw core reset: asserted at any time, released through the reset synchronizer
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
