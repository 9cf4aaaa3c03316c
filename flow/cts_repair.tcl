# Setup and hold repair on the built tree

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 4_1_cts.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Repair
# Setup first at the slow corner, then hold at both; hold buffers are
# inserted only where setup keeps its margin.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement
# The margin covers the change of clock skew from placement estimates to
# global routes (up to 45 ps in the first routed run), because hold
# repair on global-route parasitics ran for 20 minutes without finishing.
repair_timing -hold -hold_margin 30 -max_buffer_percent 40
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
save_stage 4_2_cts_repair.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
set reports $::env(REM_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/4_2_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/4_2_hold.rpt
report_clock_skew > $reports/4_2_skew.rpt
