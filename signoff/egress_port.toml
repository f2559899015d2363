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
