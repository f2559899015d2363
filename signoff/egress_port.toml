include = "signoff/egress_port.limits.toml"
design = "designs/egress_port.json"

[files]
synth = "build/egress_port/synth.v"
odb = "build/egress_port/final.odb"
gds = "build/egress_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egress_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egress_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# the top's memories, for the top-level bench that tests the partition in place
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# partition budgets: top clock-to-output and band route 600 ps, skew between levels 100 ps, pin to flop 270 ps
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tod*"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_t*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [-0.05, 1.65]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["ing_keep[0]"]
reason = "keep is contiguous from byte 0, so bit 0 is set in every word and the byte count needs bits 7 to 1 only"

# the scan chains are stitched after synthesis, and functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_base.u_release_sync.meta", "u_reset_base.u_release_sync.q"]
reason = "the raw core reset is asserted at any time and released through the partition's own two-flop synchronizer"
