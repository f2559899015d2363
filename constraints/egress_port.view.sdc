# core clock
create_clock -name clk_1g -period 1000 [get_ports clk_1g]
set_clock_uncertainty -setup 30 [get_clocks clk_1g]
set_clock_uncertainty -hold 10 [get_clocks clk_1g]

# A timing model gives arcs only to clocks that enter on a port, so the divided clocks would leave
# the transmit port and tx_clk without any. The clock muxes therefore pass clk_1g here, which keeps
# the transmit data and its forwarded clock on one common path from clk_1g.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free, so that its pin keeps the setup and hold arcs that the top's shift mode times

# The model is written without a driving cell, which it would count into every arc.
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# ingress, time and configuration buses
set core_inputs [get_ports {ing_valid ing_data[*] ing_keep[*] ing_head ing_last ing_discard tod[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {ing_ready ing_space cfg_rvalid cfg_rdata[*]}]
set core_outside [at_mean_arrival clk_1g]
set_input_delay {*}$core_outside -max 700 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan ports
set_input_delay {*}$core_outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# transmit port and its forwarded clock
set transmit_outputs [get_ports {tx_clk tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]
set_output_delay {*}$core_outside -max 0 $transmit_outputs
set_output_delay {*}$core_outside -min 0 $transmit_outputs
set_input_delay {*}$core_outside -max 0 [get_ports tx_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_tready]

# raw core reset
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
