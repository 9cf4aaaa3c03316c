# Sign-off settings shared by the base and its ECOs: modes, macros, scan and crossings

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

[power]
workload = "$workload"
from_ns = "$power_from"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; in functional mode scan_en and test_mode are low"

# Crossings between clk and csr_clk (register port handshake)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.port_request", "u_csr.core_ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop rem_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.port_addr", "u_csr.port_wdata", "u_csr.port_we"]
reason = "address, write data and write enable are held in csr_clk registers while the request level is high, and the core takes them only after its synchronized copy of the request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata", "u_csr.core_err"]
reason = "read data and error are held in clk registers while the acknowledge level is high, and the register port takes them only after its synchronized copy of the acknowledge rises"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.release_chain"]
modes = ["func"]
reason = "rst_n reaches only its rem_reset_sync, asserted at once and released after two clk edges"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_rst_sync.release_chain"]
modes = ["func"]
reason = "csr_rst_n reaches only its rem_reset_sync, asserted at once and released after two csr_clk edges"
