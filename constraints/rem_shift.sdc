# Scan shift mode
set clk_period 10000
set csr_clk_period 10000
set budget_mode shift
set case_value 1
# Paths count from the project root, where the flow and sign-off run.
source constraints/rem_common.tcl
