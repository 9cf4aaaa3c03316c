# Timing ECO on the routed database, first session
# Setup and hold repair on extracted parasitics, legalization of the new
# cells, global routes for the changed nets, and every signal wire out.
# Extraction drops the router's patches, so it runs in a session of its own
# (route_extract.tcl) and this one reads its SPEF into a fresh copy of
# the routed database. Detailed routing follows in eco_route.tcl, in a
# session of its own (see there).

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
open_stage 5_2_route.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REM_BUILD)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REM_BUILD)/5_2_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Paths before the ECO
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  > $reports/5_3_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout slew} \
  > $reports/5_3_hold_before.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]
if {$setup_slack >= 0 && ($hold_slack >= 0 || !$repair_hold)} {
  puts [format "eco: nothing to repair (setup %.1f ps, hold %.1f ps, hold repair %s)" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] [expr {$repair_hold ? "on" : "off"}]]
  save_stage 5_3_eco_place.odb
  exit
}

# Cells before the repair
set placed [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# Repair
# Hold is repaired at SS and FF together, with the flow constraints
# leaving scan_en free so that shift paths are covered, and only where
# setup keeps its margin at SS. The hold margin covers the change from
# routing the whole block again.
# No buffer removal on the routed block: its move crashed repair_timing
# (signal 11 in UnbufferMove after RSZ-0075 on a placement buffer).
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}
if {$repair_hold} {
  allow_hold_cells
  repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 10
}

# Only new and resized cells move: the others are locked while the new
# ones are legalized, which keeps the rest of the routing. Unlocked, the
# legalizer moved 3,497 cells for 895 hold buffers.
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
global_connect

# All wires out, guides kept
# On the routed block the router stopped with DRT-1231 (a pin without
# access point) on registers that the repair had not touched, however
# many neighbours' wires were cleared (runs records 08_pilot_route_and_eco
# and 09_hold_cells). Every signal wire is therefore removed, and
# eco_route.tcl routes the whole block again from the guides: the
# untouched nets keep theirs, the changed ones get new ones here.
set new_cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$instance getMaster] getName]
      || [dict get $placed $name] ne [$instance getLocation]} {
    incr new_cells
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $new_cells new, resized or moved cells, $destroyed wires removed"
save_stage 5_3_eco_place.odb
