# scan clocks, one tester clock on both roots
create_clock -name clk_1g -period 10000 [get_ports clk_1g]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks {clk_1g clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_1g clk_reg}]

# the scan clock leaves on each transmit clock port, as the divided clocks do in functional mode
foreach port {0 1 2 3} {
  create_generated_clock -name tx${port}_clk -source [get_ports clk_1g] -divide_by 1 [get_ports tx${port}_clk]
}
set_clock_uncertainty -setup 300 [get_clocks tx*_clk]
set_clock_uncertainty -hold 10 [get_clocks tx*_clk]

# shift mode passes clk_1g through every partition's clock muxes
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the association and packet-number memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# core and test ports on the core scan clock
set core_outside [at_mean_arrival clk_1g]
set core_inputs [get_ports {fab_tvalid fab_tdata[*] fab_tkeep[*] fab_tlast fab_tuser[*] tod_load tod_value[*]
                            tx*_tready scan_en scan_in[*]}]
set core_outputs [get_ports {fab_tready fab_port_ready[*] tx*_tvalid tx*_tdata[*] tx*_tkeep[*] tx*_tlast scan_out[*]}]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port on the register scan clock
set register_outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] reg_irq}]
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# raw resets: asserted at any time, released through each domain's reset synchronizer
set_max_delay 10000 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The partitions take the raw core reset and release it through their own synchronizers, so their views
# give the pin no check. The wire to it gets the same bound as the reset port inside the partition.
set_max_delay 10000 -to [get_pins u_port*/rst_n]
