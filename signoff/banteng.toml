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
