# Timing ECO on the routed database, first session
# Setup and hold repair on extracted parasitics, legalization of the new
# cells, and global routes for the nets that lost their wires. Extraction
# drops the router's patches, so it runs in a session of its own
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

# Connections before the repair
# A net whose pins change loses its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}
set placed [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# Repair
# Hold is repaired at SS and FF together, with the flow constraints
# leaving scan_en free so that shift paths are covered, and only where
# setup keeps its margin at SS. The small hold margin covers the
# difference between this extraction and sign-off's.
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
if {$repair_hold} {
  allow_hold_cells
  repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 10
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

# Nets with new pins or moved cells
set moved {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [$instance getLocation]} {
    lappend moved $instance
  }
}
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach instance $moved {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Neighbours' nets
# The router stopped with DRT-1231 (a pin without access point) on a
# register beside new hold buffers, whose nets kept their old wires
# (runs record 08_pilot_route_and_eco). Every net on a cell within a
# micron of a new or moved cell is therefore routed again as well.
set reach [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 5.0]
set index [dict create]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  dict lappend index "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $instance
}
set new_cells [dict create]
foreach instance $moved {
  dict set new_cells [$instance getName] $instance
}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$instance getMaster] getName]} {
    dict set new_cells $name $instance
  }
}
set near [dict create]
dict for {name instance} $new_cells {
  set box [$instance getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $index "$bx,$by"]} {
        continue
      }
      foreach other [dict get $index "$bx,$by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          dict set near [$other getName] $other
        }
      }
    }
  }
}
dict for {name instance} $near {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $new_cells] new or moved cells, [dict size $near] cells near them, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
save_stage 5_3_eco_place.odb
