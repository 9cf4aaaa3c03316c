# Sign-off configuration of level rem; paths follow the implementation
include = ["signoff/rem.limits.toml", "signoff/rem.sources.toml", "signoff/rem.common.toml"]
design = "design.json"

[files]
synth = "$databases/1_synth.v"
odb = "$databases/6_final.odb"
gds = "$databases/6_final.gds"

[vars]
databases = "build/rem"
workload = "test=workload"
# start of the power window, a FIGURE that the run prints
power_from = "workload_from_ns"
