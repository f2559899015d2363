# core clock
create_clock -name clk_1g -period 1000 [get_ports clk_1g]
set_clock_uncertainty -setup 30 [get_clocks clk_1g]
set_clock_uncertainty -hold 10 [get_clocks clk_1g]

# register clock, asynchronous to the core
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# transmit clocks, divided in each partition and forwarded on its own port
foreach port {0 1 2 3} {
  create_generated_clock -name tx${port}_clk -source [get_ports clk_1g] -divide_by 4 [get_ports tx${port}_clk]
}
set_clock_uncertainty -setup 120 [get_clocks tx*_clk]
set_clock_uncertainty -hold 10 [get_clocks tx*_clk]

# functional mode: the partitions' clock muxes pass their dividers
set_case_analysis 0 [get_ports test_mode]

# functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the association and packet-number memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# fabric
set core_outside [at_mean_arrival clk_1g]
set fabric_inputs [get_ports {fab_tvalid fab_tdata[*] fab_tkeep[*] fab_tlast fab_tuser[*]}]
set fabric_outputs [get_ports {fab_tready fab_port_ready[*]}]
set_input_delay {*}$core_outside -max 500 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 500 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# time of day
set time_inputs [get_ports {tod_load tod_value[*]}]
set_input_delay {*}$core_outside -max 400 $time_inputs
set_input_delay {*}$core_outside -min 0 $time_inputs

# scan ports carry no functional data, so they get nearly the whole core period
set_input_delay {*}$core_outside -max 100 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# register port
set register_outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] reg_irq}]
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# transmit ports, against each forwarded clock at its pin
foreach port {0 1 2 3} {
  set transmit_outputs [get_ports "tx${port}_tvalid tx${port}_tdata[*] tx${port}_tkeep[*] tx${port}_tlast"]
  set_output_delay -clock tx${port}_clk -max 1600 $transmit_outputs
  set_output_delay -clock tx${port}_clk -min 0 $transmit_outputs
  set_input_delay -clock tx${port}_clk -max 1600 [get_ports tx${port}_tready]
  set_input_delay -clock tx${port}_clk -min 0 [get_ports tx${port}_tready]
}

# The partitions' timing model launches and captures the transmit port on clk_1g, while the registers
# behind it run on clk_250 in step with the forwarded clock. Each transfer therefore gets the whole
# transmit period, and its hold check stays on the common edge. The testbench asserts that the transmit
# outputs change only at a tx_clk rising edge.
set_multicycle_path -setup -start 4 -from [get_clocks clk_1g] -to [get_clocks tx*_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk_1g] -to [get_clocks tx*_clk]
set_multicycle_path -setup -end 4 -from [get_clocks tx*_clk] -to [get_clocks clk_1g]
set_multicycle_path -hold -end 3 -from [get_clocks tx*_clk] -to [get_clocks clk_1g]

# raw resets: asserted at any time, released through each domain's reset synchronizer
set_max_delay 1000 -from [get_ports core_rst_n]
# the register reset is released through its own synchronizer on clk_reg
set_max_delay 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The partitions take the raw core reset and release it through their own synchronizers, so their views
# give the pin no check. The wire to it gets the same bound as the reset port inside the partition.
set_max_delay 1000 -to [get_pins u_port*/rst_n]

# Register bridge: address and data are held under a four-phase handshake whose request and
# acknowledge pass two-flop synchronizers, so each crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_1g]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_1g] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_1g]
set_false_path -hold -from [get_clocks clk_1g] -to [get_clocks clk_reg]
