# Repair and detailed placement

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/port_buffers.tcl
open_stage 3_2_scan_stitch.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Every switching port gets a buffer at its pin, so that no port meets
# logic or a register directly. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
move_port_buffers 10

# Tie cells
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Electrical and setup repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
# Cells added by repair need their supplies.
global_connect
save_stage 3_3_detail_place.odb
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

# Path reports
# Hold is judged at the fast corner here but repaired only after the
# clock tree is built.
set reports $::env(REM_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/3_3_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/3_3_hold.rpt
