kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

# the partitions keep the other 2.0% of the 3% a rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# functional clocks
[[timing.clock]]
name = "clk_1g"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx*_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# fabric
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# time of day
[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# transmit, against the forwarded clock
[[timing.port]]
name = "tx*_t*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift, as the register port on the same edge and rate
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# slowest port's cipher rate in the sustained workload, Gb/s
[[goal]]
figure = "bench_block_gbps"
min = 12.8

# time sample to the beat with the new correctionField, clk_1g cycles
[[goal]]
figure = "bench_max_stamp_cycles"
max = 16

# the same latency in every run and after every reset
[[goal]]
figure = "stamp_cycles_spread"
value = "bench_max_stamp_cycles - bench_min_stamp_cycles"
max = 0

# outline at the top's 52% utilization and 2:1, around four partition footprints
[[goal]]
figure = "die_area_um2"
max = 95000
