# Sign-off configuration of the handshake reset ECO on the routed descriptor drop ECO of level rem
include = ["signoff/rem.limits.toml", "signoff/rem.sources.toml", "signoff/rem.common.toml", "signoff/rem_eco2.frozen.toml"]
design = "build/eco2/design.json"

[files]
synth = "$databases/1_synth_renamed.v"
odb = "$databases/6_final.odb"
gds = "$databases/6_final.gds"

[vars]
databases = "build/eco2"
workload = "test=workload"
# start of the power window, a FIGURE that the run prints
power_from = "workload_from_ns"

[frozen]
start = "build/eco1/5_5_close.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed descriptor drop ECO: each handshake output passes a NOR2 of its register and the reset, placed with its buffers and reset inverters around the locked cells"

# at most 600 new cells and 2,000 rerouted nets
[[goal]]
figure = "cells_added"
max = 600.0

[[goal]]
figure = "nets_rerouted"
max = 2000.0
