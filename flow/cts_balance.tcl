# Clock tree balance
# Run in a session of its own on the built tree: the port budgets of the
# constraints count from the mean arrival, which only exists now, and the
# tree builder's own state is left behind.

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/clock_balance.tcl
open_stage 4_1_cts.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Each pass legalizes before the next one measures. Stacked at one
# point, an HB1xp67 chain element drives no wire; legalized, it drives
# up to 0.9 fF and is about a quarter slower at SS (runs record
# 10_delay_chains_and_eco).
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Delay chains out
# The tree builder balances the gated branches by chains of BUFx12
# above the earlier ones, which leaves the groups below different gates
# up to 180 ps apart at SS. Its chains are taken out and the groups are
# balanced below.
puts "cts: [remove_delay_buffers $block] delay buffers of the tree builder taken out"
estimate_parasitics -placement

# Groups to one insertion delay
# A group is the set of registers or macros below one clock gate, one
# macro buffer or the clock port. In order:
# - a leaf far later than the rest of its group is split into small
#   clusters, and the leaves of each group are brought to its late end;
# - the root gates are checked against one arrival, which the bank
#   gives them, and brought to it if they differ;
# - every group is brought to one target by delay chains, each as high
#   in the tree as it serves, and below a root gate rather than above it,
#   so that it runs only while the gate is open.
# Arrivals are judged by the mean of SS and scaled FF (see
# flow/clock_balance.tcl), and the target is the latest group of 16
# sinks or more. Each sink is aimed at the target plus its planned
# offset, in SS terms:
# - input port registers 18 ps early, because input hold counts from
#   the mean arrival with a minimum delay of zero; at SS they come out
#   up to twice as early as the aim, which must stay inside the 47 ps
#   window;
# - macros 80 ps early against the registers that drive them, for their
#   50 ps hold time; the write paths start at a register and have time
#   to spare, and the read paths gain.
planned_offsets $block
puts "cts: [dict size $::balance::offsets] sinks with a planned offset"

set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach clock {clk csr_clk} {
  lassign [late_leaf_pass $block $clock 25.0 40.0 $leaf_master] split clusters
  detailed_placement
  estimate_parasitics -placement
  puts "cts: $split late or wide $clock leaves split into $clusters"
  foreach step {20.0 14.0} {
    set inserted [leaf_pass $block $clock $step $delay_master]
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $inserted delay buffers at $clock leaves for steps of $step ps"
  }
  foreach step {20.0 12.0} {
    lassign [trunk_pass $block $clock $step $delay_master] gates latest earliest inserted
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: %d %s trunk gates from %.1f to %.1f ps, %d delay buffers for steps of %.1f ps" \
      $gates $clock $earliest $latest $inserted $step]
  }
  set latest 0.0
  foreach row [report_groups $block $clock 10] {
    lassign $row head sinks aim
    if {$sinks >= 16} {
      set latest [expr {max($latest, $aim)}]
    }
  }
  puts [format "cts: %s groups aimed at %.1f ps at SS" $clock $latest]
  foreach step {20.0 16.0 12.0} {
    set inserted [balance_pass $block $clock $latest $step $delay_master]
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $inserted delay buffers in $clock groups for steps of $step ps"
  }
  report_groups $block $clock
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

global_connect
save_stage 4_2_balance.odb
