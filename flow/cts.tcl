# Clock tree, then setup and hold repair at both corners

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 3_3_detail_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Root gates in the corridor
# Each root gate goes to the point of the corridor between the macro rows
# that is nearest the centre of its loads, so that the trunk from the
# clock pin stays in the corridor and each branch starts beside its loads.
set corridor_y0 0
set corridor_y1 1e18
set core [$block getCoreArea]
set core_y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$instance getBBox]
  if {[$box yMin] < $core_y_mid} {
    set corridor_y0 [expr {max($corridor_y0, [$box yMax])}]
  } else {
    set corridor_y1 [expr {min($corridor_y1, [$box yMin])}]
  }
}
set margin [ord::microns_to_dbu 2.0]
set gate_y0 [expr {int($corridor_y0 + $margin)}]
set gate_y1 [expr {int($corridor_y1 - $margin)}]
set root_gates 0
foreach instance [$block getInsts] {
  if {![regexp {^u_gate_\w+\.u_icg$} [$instance getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $instance} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    error "cts: [$instance getName] drives nothing"
  }
  set x [expr {int($sum_x / $loads)}]
  set y [expr {int(min(max($sum_y / $loads, $gate_y0), $gate_y1))}]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  incr root_gates
}
puts "cts: $root_gates root gates moved into the corridor"

# Root gates sized for a tree
# An ICGx1 drives the root of its subtree with about 90 ps of slew at SS.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach instance [$block getInsts] {
  if {[regexp {^u_gate_\w+\.u_icg$} [$instance getName]]} {
    $instance swapMaster $root_gate_master
  }
}
detailed_placement

# Macros off the tree
# The tree builder gives macros a tree of their own, clocked well ahead
# of the registers around them. Their clock pins are taken off before
# the tree and put back on their own branch after it.
set macro_clocks {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set iterm [$instance findITerm clk]
  set net [$iterm getNet]
  lappend macro_clocks [list $instance $net]
  $iterm disconnect
}

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Macros back on their branch
# Each pair of macros whose clock pins meet at a channel end gets its own
# buffer there, driven straight from its gate. The macros then arrive
# well ahead of the registers, and the balance below delays them to
# their planned offset.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

set groups {}
foreach item $macro_clocks {
  lassign $item instance net
  lassign [pin_location [$instance findITerm clk]] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net group_x group_y members
    if {$group_net eq $net && abs($group_x - $x) + abs($group_y - $y) < [ord::microns_to_dbu 40.0]} {
      lappend members $instance
      lset groups $index [list $group_net $group_x $group_y $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $net $x $y [list $instance]]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set core_box [$block getCoreArea]
set macro_buffers 0
foreach group $groups {
  lassign $group net x y members
  set source_net $net
  set name clkbuf_macro_$macro_buffers
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output_net
  foreach member $members {
    [$member findITerm clk] connect $output_net
  }
  # Just inside the core, below the pins of a north pair and above
  # those of a south pair.
  set place_y [expr {min(max($y - [ord::microns_to_dbu 1.5], [$core_box yMin]), [$core_box yMax] - [ord::microns_to_dbu 1.5])}]
  $buffer setLocation $x $place_y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "cts: %s drives %s from %s" $name \
    [join [lmap member $members {$member getName}] ", "] [$source_net getName]]
}

detailed_placement
global_connect
save_stage 4_1_cts.odb
