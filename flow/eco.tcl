# ECO on the routed database, in two phases
# balance: the clock groups are balanced again on extracted parasitics
#   (5_2_route), the new cells are legalized and the changed nets lose
#   their wires (5_3_balance_place).
# hold: on the extraction of the block with that balance routed
#   (5_3_balance), setup and hold are repaired and the changed nets
#   lose their wires (5_3_eco_place).
# Extraction drops the router's patches, so it runs in a session of its
# own (extract.tcl) and this one reads its SPEF into a fresh copy of the
# routed database. Detailed routing of the changed nets follows in
# eco_route.tcl after each phase.

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
source $::env(REM_ROOT)/flow/eco_common.tcl
source $::env(REM_ROOT)/flow/clock_balance.tcl
set phase $::env(ECO_PHASE)
if {$phase eq "balance"} {
  set stem 5_2_route
  set output 5_3_balance_place.odb
} elseif {$phase eq "hold"} {
  set stem 5_3_balance
  set output 5_3_eco_place.odb
} else {
  error "eco: unknown phase $phase"
}
open_stage $stem.odb 1 $::env(REM_BUILD)/$stem.spef
set eco_hold_margin 10.0
set eco_setup_margin 20.0

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REM_BUILD)/reports
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Paths before the ECO
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  > $reports/5_3_${phase}_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout slew} \
  > $reports/5_3_${phase}_hold_before.rpt

# Cells before the repair
lassign [cell_snapshot $block] placed masters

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

proc balance_clock {block masters clock} {
  set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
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
  report_groups $block $clock
}

# The hold phase does not balance again: the chains would change nets
# whose extraction it then reads back for the hold repair, and on the
# pilot that did so hold came out at -3.5 ps at FF where it was +7.0 ps
# without (runs record 17_clock_tree_second_attempt).
global_route -start_incremental
if {$phase eq "balance"} {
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
  foreach clock {clk csr_clk} {
    balance_clock $block $masters $clock
  }
}

# Setup
# The inputs with the longest budgets, tx*_tready at 425 ps, reach 128
# registers of each reader layer through two levels of high-fanout
# logic. On the routed pilot they missed setup by 44.3 ps after the
# balance, and the threshold-voltage swap alone left -6.5 ps (runs
# record 17_clock_tree_second_attempt). Sizing and buffering here have
# their wires routed with the hold cells. The repair judges the nets
# that it changes on placement estimates: on the pilot it reported
# +6.3 ps at a 5 ps margin, and the routed block read -28.5 ps before
# the swap and +1.9 ps at sign-off after it, hence 20 ps.
if {$phase eq "hold" && [sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
  puts [format "eco: setup after repair %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set repair_hold [expr {$phase eq "hold"}]
if {$hold_slack * 1e12 >= $eco_hold_margin || !$repair_hold} {
  puts [format "eco: no hold repair (setup %.1f ps, hold %.1f ps, hold repair %s)" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] [expr {$repair_hold ? "on" : "off"}]]
  set repair_hold 0
}

# Repair
# Hold is repaired at SS and FF together, with the flow constraints
# leaving scan_en free so that shift paths are covered, and only where
# setup keeps its margin at SS. Setup misses are left to the
# threshold-voltage swap, which changes no wire. This session reads the
# balanced tree as routed and extracted, and only the hold cells' own
# nets are estimates; the margin is the 5 ps that the block keeps for
# flat timing at the chip, plus 5 ps for those estimates.
if {$repair_hold} {
  allow_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 5 -max_buffer_percent 10 -skip_buffer_removal
}

legalize_new $block $masters
global_connect
changed_wires_out $block $placed $masters $reports/5_3_congestion.rpt
save_stage $output
