# Timing ECO on the routed database, second session
# Detailed routing of the whole block from the guides that eco.tcl left:
# the untouched nets keep the guides of the first route, the changed ones
# have new ones. Routing only the changed nets beside the old wires
# stopped with DRT-1231 on untouched registers (runs records
# 08_pilot_route_and_eco and 09_hold_cells).

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 5_3_eco_place.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REM_BUILD)/reports

# Nets without wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
puts "eco_route: $open nets to route"
if {$open > 0} {
  detailed_route \
    -output_drc $reports/5_3_route_drc.rpt \
    -droute_end_iter 64 \
    -drc_report_iter_step 4 \
    -or_seed 1 \
    -verbose 1
  check_antennas -report_file $reports/5_3_antenna.rpt
}
save_stage 5_3_eco.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
