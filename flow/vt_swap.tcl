# Threshold-voltage swap on the routed database
# The last setup misses after routing are a few picoseconds on a handful
# of paths (-1.0 ps at SS in func on tx1_tready in the release run). An
# LVT cell and its SLVT twin share one layout, so the data-path cells of
# every path under the margin are swapped to SLVT in place: no cell
# moves and no wire changes. Clock-tree cells, clock gates, registers
# and hold cells keep their masters, except the drivers of a slew miss
# (below).

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/vt_cells.tcl
read_db $::env(REM_BUILD)/5_3_eco.odb
# Extraction before the constraints, so that they pick the reference
# register of the port budgets on it (flow/setup.tcl, open_stage)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REM_BUILD)/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/constraints/rem_func.sdc
set_propagated_clock [all_clocks]

# On the release 1.0 database this session read +5.7 ps where sign-off
# read -1.0 ps, with the constraints read before the extraction, so
# that their reference register was picked without it. The margin
# stays 12 ps.
set margin 12.0
set db [ord::get_db]

set setup_before [worst max slow]
set hold_before [worst min fast]
set hold_before_slow [worst min slow]
puts [format "vt_swap: before, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF (func)" $setup_before $hold_before_slow $hold_before]
set swapped [swap_setup_paths $margin vt_swap]

# Slew
# A scan hop that the reorder stretches can leave a weak scan flop
# driving 90 um of wire, over the 320 ps limit at SS once routed. The
# driver of every input pin within 5% of its limit goes to SLVT, flops
# included; clock-tree cells and clock gates keep their masters.
proc slew_target {instance} {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {[regexp {^clk} $name] || [regexp {^(ICG|fakeram)} $master]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[$::db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

set slew_limit 320.0
set slew_margin 0.05
set slew_swapped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit * (1.0 - $slew_margin)} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set instance [sta::sta_to_db_inst $cell]
    set target [slew_target $instance]
    if {$target ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      lappend swapped "[$instance getName] $target (slew [format %.1f $slew] ps at [get_full_name $pin])"
      incr slew_swapped
    }
  }
}
set slew_left 0
set slew_worst 0.0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set slew_worst [expr {max($slew_worst, $slew)}]
  if {$slew > $slew_limit} {
    puts "vt_swap: slew [format %.1f $slew] ps at [get_full_name $pin]"
    incr slew_left
  }
}
puts [format "vt_swap: slew, %d drivers swapped, worst %.1f ps, %d pins over %.0f ps" \
  $slew_swapped $slew_worst $slew_left $slew_limit]

foreach line $swapped {
  puts "vt_swap: $line"
}
set setup [worst max slow]
set hold_slow [worst min slow]
set hold_fast [worst min fast]
puts [format "vt_swap: after, %d cells swapped, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF (func)" \
  [llength $swapped] $setup $hold_slow $hold_fast]
# A hold miss left by the ECO is sign-off's to report; the swap must
# not add one.
if {min($hold_slow, $hold_fast) < min(0.0, $hold_before_slow, $hold_before)} {
  error "vt_swap: the swap broke hold"
}
save_stage 5_4_vt_swap.odb
