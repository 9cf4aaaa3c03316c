# Clock tree, then setup and hold repair at both corners

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 3_3_detail_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Bank point
# The clock pin stands at the south mouth of the first slab's channel,
# straight below the centre of the sinks. The trunk runs up the channel
# to the bank on the corridor's centre line, where every root gate sits,
# so that all of them see one arrival by construction.
set core [$block getCoreArea]
set core_y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set corridor_y0 0
set corridor_y1 1e18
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
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set bank_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set bank_y [expr {int(($corridor_y0 + $corridor_y1) / 2)}]
puts [format "cts: clock pin at x %.3f um, bank at (%.3f, %.3f) um" \
  [ord::dbu_to_microns $bank_x] [ord::dbu_to_microns $bank_x] [ord::dbu_to_microns $bank_y]]

# Trunk
# A root buffer at the pin keeps the port's own net short, a bank driver
# takes the trunk's far end, and a free-branch buffer beside it drives
# the ungated registers and the gates that synthesis hung on the root.
proc trunk_buffer {block master name x y input_net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}
set port_net [[$block findBTerm clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  lappend root_loads $iterm
}
set trunk_net [trunk_buffer $block BUFx16f_ASAP7_75t_L clkbuf_trunk_root \
  [expr {$bank_x - [ord::microns_to_dbu 0.6]}] [$core yMin] $port_net]
set bank_net [trunk_buffer $block BUFx16f_ASAP7_75t_L clkbuf_trunk_bank \
  [expr {$bank_x - [ord::microns_to_dbu 0.6]}] $bank_y $trunk_net]
set free_net [trunk_buffer $block BUFx12_ASAP7_75t_L clkbuf_trunk_free \
  [expr {$bank_x - [ord::microns_to_dbu 0.4]}] [expr {$bank_y - [ord::microns_to_dbu 0.54]}] $bank_net]

# Root gates into the bank
# Two columns beside the bank driver. ICGx4, since an ICGx1 drives the
# root of its subtree with about 90 ps of slew at SS.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set root_gates {}
foreach iterm $root_loads {
  set instance [$iterm getInst]
  if {[regexp {^u_gate_\w+\.u_icg$} [$instance getName]]} {
    lappend root_gates $instance
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set rows [expr {([llength $root_gates] + 1) / 2}]
set index 0
foreach instance $root_gates {
  $instance swapMaster $root_gate_master
  set column [expr {$index % 2}]
  set row [expr {$index / 2 - $rows / 2}]
  set x [expr {$bank_x + ($column ? [ord::microns_to_dbu 0.8] : -[ord::microns_to_dbu 2.2])}]
  set y [expr {$bank_y + $row * [ord::microns_to_dbu 0.27] + ($row >= 0 ? [ord::microns_to_dbu 0.27] : 0)}]
  $instance setLocation [expr {int($x)}] [expr {int($y)}]
  $instance setPlacementStatus PLACED
  incr index
}
foreach iterm $root_loads {
  $iterm disconnect
  if {[$iterm getInst] in $root_gates} {
    $iterm connect $bank_net
  } else {
    $iterm connect $free_net
  }
}
puts "cts: [llength $root_gates] root gates in the bank, [expr {[llength $root_loads] - [llength $root_gates]}] sinks on the free branch"
detailed_placement

# The tree builder moves a clock gate to the centre of its sinks and the
# driver of a root net to the root of its tree, unless they are fixed.
foreach instance [concat $root_gates [lmap name {root bank free} {$block findInst clkbuf_trunk_$name}]] {
  $instance setPlacementStatus FIRM
}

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

# Subtrees
# The builder builds only the nets that it is given: the free branch,
# every clock gate's output and the register port's clock. The trunk and
# the bank stay as placed.
repair_clock_inverters
set tree_nets [list [$free_net getName] csr_clk]
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    lappend tree_nets [[[$instance findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $tree_nets] nets for the tree builder"
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Macros back on their branch
# Each pair of macros whose clock pins meet at a channel end gets its own
# buffer there, driven straight from its gate, or from a feeder beside
# the gate where the pair lies far from the bank. The macros then arrive
# well ahead of the registers, and the balance delays them to their
# planned offset.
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

proc macro_source {block net x y} {
  upvar #0 ::macro_feeders feeders
  set driver [[$net getFirstOutput] getInst]
  set location [$driver getLocation]
  if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) < [ord::microns_to_dbu 30.0]} {
    return $net
  }
  if {![dict exists $feeders [$net getName]]} {
    set name clkbuf_feed_[dict size $feeders]
    set feed_net [trunk_buffer $block BUFx12_ASAP7_75t_L $name {*}$location $net]
    # A feeder longer than 90 um gets a repeater halfway: unrepeated, the
    # 180 um feeder of the fourth slab had 372 ps of slew at its far end.
    set reach [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$reach > [ord::microns_to_dbu 90.0]} {
      set feed_net [trunk_buffer $block BUFx12_ASAP7_75t_L ${name}_half \
        [expr {([lindex $location 0] + $x) / 2}] [expr {([lindex $location 1] + $y) / 2}] $feed_net]
    }
    dict set feeders [$net getName] $feed_net
    puts [format "cts: %s feeds the macros of %s over %.1f um" $name [$net getName] [ord::dbu_to_microns $reach]]
  }
  return [dict get $feeders [$net getName]]
}
set ::macro_feeders [dict create]

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set core_box [$block getCoreArea]
set macro_buffers 0
foreach group $groups {
  lassign $group net x y members
  set source_net [macro_source $block $net $x $y]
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
