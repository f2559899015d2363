[tasks]
prove
cover

[options]
multiclock on
prove: mode prove
cover: mode cover
cover: depth 120

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_verilog -formal global_clock.v
read_slang clock_gate.sv transmit_scheduler.sv transmit_port.sv tready_fresh_harness.sv --top tready_fresh_harness
prep -top tready_fresh_harness

[files]
tests/formal/global_clock.v
tests/formal/tready_fresh_harness.sv
rtl/common/clock_gate.sv
rtl/port/transmit_scheduler.sv
rtl/port/transmit_port.sv
