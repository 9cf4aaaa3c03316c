# Self-contained constraints of one mode

source $::env(REM_ROOT)/flow/setup.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $views/rem_top_$corner.spef
}

# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/constraints/rem_$mode.sdc
write_sdc -no_timestamp $views/rem_top_$mode.sdc
