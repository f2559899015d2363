include = "signoff/banteng.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/banteng/synth.v"
odb = "build/banteng/final.odb"
gds = "build/banteng/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/banteng.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banteng.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "egress_port"
lef = "build/egress_port/egress_port.lef"
gds = "build/egress_port/final.gds"
lib = { slow = "build/egress_port/egress_port.SS.lib", fast = "build/egress_port/egress_port.FF.lib", typical = "build/egress_port/egress_port.TT.lib" }

# scan ports in functional mode hold their shift values, as the partitions' do
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# the top's own chains are stitched after synthesis, and functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_release_sync.meta", "u_core_reset.u_release_sync.q", "u_register_unit.u_core_view.u_release_sync.meta", "u_register_unit.u_core_view.u_release_sync.q"]
reason = "the raw core reset is asserted at any time and released through two-flop synchronizers on clk_1g"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_unit.u_reg_reset.u_release_sync.meta", "u_register_unit.u_reg_reset.u_release_sync.q"]
reason = "the raw register reset is asserted at any time and released through a two-flop synchronizer on clk_reg"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, and the interface ignores bits 1 and 0"

# register bridge between clk_reg and clk_1g: a four-phase handshake whose levels pass two-flop synchronizers,
# with address, data and answer held stable behind them
[[crossing]]
scheme = "synchroniser"
from = ["u_register_unit.u_core_registers.irq_event", "u_register_unit.u_reg_block.irq_event_ack", "u_register_unit.u_reg_bridge.ack_level", "u_register_unit.u_reg_bridge.req_level"]
reason = "handshake levels and interrupt events, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_unit.u_reg_bridge.held_wdata", "u_register_unit.u_reg_bridge.held_op", "u_register_unit.u_reg_bridge.held_addr"]
to = ["u_register_unit.u_reg_bridge.request_wdata", "u_register_unit.u_reg_bridge.request_op", "u_register_unit.u_reg_bridge.request_addr"]
reason = "the request is held from before the request level rises until the acknowledge returns, and is taken when the synchronized level arrives"

[[crossing]]
scheme = "qualified"
from = ["u_register_unit.u_reg_bridge.held_rdata", "u_register_unit.u_reg_bridge.held_err"]
to = ["u_register_unit.u_reg_bridge.answer_rdata", "u_register_unit.u_reg_bridge.answer_err"]
reason = "the answer is held from before the acknowledge level rises until the next request, and is taken when the synchronized level arrives"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.rst_n"]
reason = "each partition releases the raw core reset through its own two-flop synchronizer, which its own sign-off run checks"

[[crossing]]
scheme = "other"
from = ["u_register_unit.*"]
to = ["scan_out"]
reason = "the last register of the clk_reg scan chain drives its scan output, which carries no functional data and is timed against clk_1g; chains are stitched by location, so the register is named by its unit, which holds every clk_reg register"
