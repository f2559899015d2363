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
lib = { slow = "build/egress_port/egress_port_slow.lib", fast = "build/egress_port/egress_port_fast.lib", typical = "build/egress_port/egress_port_typical.lib" }
