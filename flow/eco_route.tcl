# Hold ECO, routing of the changed nets
# eco.tcl removed the wires of the nets whose pins changed and gave them
# new guides; every other net keeps its wire. The router can stop here
# with DRT-1231 on a pin of an untouched register (runs records
# 08_pilot_route_and_eco and 09_hold_cells). flow/eco.sh then runs this
# session again with ECO_ROUTE_ALL=1, which removes every signal and
# clock wire, so that the whole block is routed from its guides: the
# untouched nets keep those of the first route, the changed ones have
# those of eco.tcl.

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 5_3_eco_place.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REM_BUILD)/reports

if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: every wire out ($destroyed)"
}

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
