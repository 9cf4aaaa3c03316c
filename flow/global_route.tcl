# Global routing and repair on its parasitics

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 4_3_cts_repair.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(REM_BUILD)/reports
file mkdir $reports

pin_access
# A run with overflow goes on to detailed routing, whose checker and
# sign-off then count what is left.
global_route \
  -congestion_iterations 30 \
  -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Electrical repair, then setup
# Hold is repaired after the tree with a margin for this stage, and what
# is left after routing by the ECO stage.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_timing.rpt
global_connect

# ASAP7's technology LEF has no antenna rules, so this reports nothing
# to repair; it is kept so that a changed LEF is caught.
check_antennas -report_file $reports/5_1_antenna.rpt

save_stage 5_1_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/5_1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/5_1_hold.rpt
