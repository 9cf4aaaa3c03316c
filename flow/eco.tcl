# ECO on the routed database
# The clock groups are balanced again on extracted parasitics, hold is
# repaired, the new cells are legalized, the changed nets get global
# routes and lose their wires. Extraction drops the router's patches, so
# it runs in a session of its own (route_extract.tcl) and this one reads
# its SPEF into a fresh copy of the routed database. Detailed routing of
# the changed nets follows in eco_route.tcl.

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
source $::env(REM_ROOT)/flow/clock_balance.tcl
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

# Cells before the repair
set placed [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [$instance getLocation]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

# Only new and resized cells move: the others are locked while the new
# ones are legalized, which keeps the rest of the routing. Unlocked, the
# legalizer moved 3,497 cells for 895 hold buffers.
proc legalize_new {block masters} {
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
}

# Clock groups on extracted parasitics
# Long subtree nets extract differently from group to group: on the
# routed pilot of release 1.1 the group means moved from -35 to +5 ps
# against their estimates, and no one setting of the clock wire estimate
# took that range under 35 ps (runs record 16_clock_tree_pilot). The
# leaves and groups are therefore balanced again by the passes of the
# balance before routing, on placement estimates that carry each sink's
# difference between extraction and estimate. The new chains then count
# with their own wires, which the SPEF lacks: judged on the SPEF alone,
# they came out later than aimed and spread the pilot's tree to 111 ps.
# Each chain goes in front of its gate or leaf buffer, with its first
# cell on the old pin, so that the old net keeps its shape.
global_route -start_incremental
planned_offsets $block
set extracted [sink_arrivals]
estimate_parasitics -placement
set estimated [sink_arrivals]
dict for {key times} $extracted {
  if {[dict exists $estimated $key]} {
    dict set ::balance::correction $key [expr {[dict get $times aim] - [dict get $estimated $key aim]}]
  }
}
set ::balance::after_gate 0
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
foreach clock {clk csr_clk} {
  puts "eco: $clock groups before, extracted"
  report_groups $block $clock 10
  foreach step {20.0 14.0} {
    set inserted [leaf_pass $block $clock $step $delay_master]
    legalize_new $block $masters
    estimate_parasitics -placement
    puts "eco: $inserted delay buffers at $clock leaves for steps of $step ps"
  }
  set latest 0.0
  foreach row [report_groups $block $clock 10] {
    lassign $row head sinks aim
    if {$sinks >= 16} {
      set latest [expr {max($latest, $aim)}]
    }
  }
  puts [format "eco: %s groups aimed at %.1f ps" $clock $latest]
  foreach step {20.0 16.0 12.0} {
    set inserted [balance_pass $block $clock $latest $step $delay_master]
    legalize_new $block $masters
    estimate_parasitics -placement
    puts "eco: $inserted delay buffers in $clock groups for steps of $step ps"
  }
  puts "eco: $clock groups after"
  report_groups $block $clock 10
}

# Extracted parasitics again for the hold repair; the new nets keep
# their estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REM_BUILD)/5_2_route.spef
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"}]
if {$hold_slack * 1e12 >= 15.0 || !$repair_hold} {
  puts [format "eco: no hold repair (setup %.1f ps, hold %.1f ps, hold repair %s)" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] [expr {$repair_hold ? "on" : "off"}]]
  set repair_hold 0
}

# Repair
# Hold is repaired at SS and FF together, with the flow constraints
# leaving scan_en free so that shift paths are covered, and only where
# setup keeps its margin at SS. Setup misses are left to the
# threshold-voltage swap, which changes no wire. The 15 ps margin covers
# sign-off reading hold 8 ps below this session in release 1.0, and the
# 5 ps that the block keeps for flat timing at the chip.
if {$repair_hold} {
  allow_hold_cells
  repair_timing -hold -hold_margin 15 -setup_margin 5 -max_buffer_percent 10 -skip_buffer_removal
}

legalize_new $block $masters
global_connect

# Wires of the changed nets out
# Every net on a new, resized or moved cell loses its wire; the
# incremental global route has given it new guides.
set changed_nets [dict create]
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]
      && [dict get $placed $name] eq [$instance getLocation]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed_nets] changed nets, $destroyed wires removed"
save_stage 5_3_eco_place.odb
