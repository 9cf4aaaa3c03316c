# Sign-off configuration of level rem; paths follow the implementation
include = "signoff/rem.limits.toml"
design = "design.json"

[files]
synth = "build/rem/1_synth.v"
odb = "build/rem/6_final.odb"
gds = "build/rem/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rem_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
