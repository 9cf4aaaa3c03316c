# Setup and hold repair on the built tree

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
source $::env(REM_ROOT)/flow/scan_reorder.tcl
open_stage 4_2_balance.odb 1

reorder_scan_chains 17

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Paths on the built tree
set reports $::env(REM_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/4_2_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/4_2_hold.rpt

# Repair
# Setup first at the slow corner, then hold at both; hold buffers are
# inserted only where setup keeps its margin.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement
# The margin covers the change of hold slack from placement estimates to
# the routed and extracted block: over the endpoints within 40 ps of a
# miss in the first full pass it was -0.3 ps at the median and -13.4 ps
# at the first percentile. What is left after routing goes to the ECO.
# One call can stop early with RSZ-0064 while misses remain, so the
# repair runs again while it makes progress.
set hold_margin 15.0
allow_hold_cells
set previous -1e9
for {set round 0} {$round < 4} {incr round} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "cts_repair: hold round %d, worst hold slack %.1f ps" $round $worst]
  if {$worst >= $hold_margin - 0.5 || $worst <= $previous + 0.5} {
    break
  }
  set previous $worst
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
save_stage 4_3_cts_repair.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/4_3_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/4_3_hold.rpt

