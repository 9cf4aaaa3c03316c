# Constraints for the implementation flow
# Functional clocks, with scan_en and test_mode left free so that shift
# paths get hold repair too. Sign-off times each mode from its own file.
set clk_period 943
set csr_clk_period 8000
set budget_mode func
set case_value {}
# Paths count from the project root, where the flow and sign-off run.
source constraints/rem_common.tcl
