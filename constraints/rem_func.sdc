# Functional mode
set clk_period 943
set csr_clk_period 8000
set budget_mode func
set case_value 0
# Paths count from the project root, where the flow and sign-off run.
source constraints/rem_common.tcl
