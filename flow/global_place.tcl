# Global placement

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 2_4_pdn.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1

# Cells added by repair need their supplies.
global_connect
save_stage 3_1_global_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
