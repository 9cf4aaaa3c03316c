# Timing ECO on the routed database, second session
# Detailed routing of the nets that eco.tcl left without wires. It runs
# in a session of its own: when the router stops with an error (DRT-1231,
# a pin without access point) it keeps the wires in its own store, and a
# second call in the same session starts from no wiring at all (runs
# record 08_pilot_route_and_eco). Clearing the wires around the named
# pins in a third session and routing again only moved the stop to
# other registers (runs record 09_hold_cells), so the stage stops.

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
    -or_seed 1 \
    -verbose 1
}
save_stage 5_3_eco.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
