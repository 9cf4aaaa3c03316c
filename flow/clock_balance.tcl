# Clock tree groups and their balance

proc clock_buffer {instance} {
  set name [[$instance getMaster] getName]
  expr {[regexp {^(BUF|HB|INV|CKINV)} $name]}
}

proc clock_gate {instance} {
  string match ICG* [[$instance getMaster] getName]
}

# Delay chains of the tree builder out
proc remove_delay_buffers {block} {
  set chain {}
  foreach instance [$block getInsts] {
    if {[string match delaybuf_* [$instance getName]]} {
      lappend chain $instance
    }
  }
  foreach instance $chain {
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $instance} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output_net
  }
  return [llength $chain]
}

# Groups
# A group is the set of sinks below one head: a clock gate, a macro
# buffer or the clock port. Each head keeps its input pin, its parent
# head, its sinks, the pins below which only its own sinks lie (where
# delay for its own sinks alone goes in), and its leaves: the sinks on
# each net of its subtree, with the buffer input in front of them.
proc tree_walk {net head via} {
  upvar #0 ::balance::heads heads
  set content {}
  set loads {}
  set leaf_pins {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set name [$instance getName]
    if {[clock_gate $instance] || [string match clkbuf_macro_* $name]} {
      set output [expr {[clock_gate $instance] ? "GCLK" : "Y"}]
      dict set heads $name [dict create input $iterm parent $head sinks {} own_roots {} leaves {}]
      tree_walk [[$instance findITerm $output] getNet] $name {}
      set found child
      set mixed 1
    } elseif {[clock_buffer $instance]} {
      set output_net [[$instance findITerm Y] getNet]
      set found [expr {$output_net eq "NULL" ? {} : [tree_walk $output_net $head $iterm]}]
      if {$output_net ne "NULL"} {
        set mixed 1
      }
    } else {
      set key [pin_key "$name/[[$iterm getMTerm] getName]"]
      dict with heads $head {
        lappend sinks $key
      }
      lappend leaf_pins $iterm $key
      set found own
    }
    lappend loads $iterm $found
    set content [lsort -unique [concat $content $found]]
  }
  if {[llength $content] == 2} {
    foreach {iterm found} $loads {
      if {$found eq "own"} {
        dict with heads $head {
          lappend own_roots $iterm
        }
      }
    }
  }
  # A net that the head drives with sinks alone is the group itself.
  if {[llength $leaf_pins] > 0 && ($via ne "" || $mixed)} {
    set point [expr {$mixed ? "" : $via}]
    dict with heads $head {
      lappend leaves [list $point $leaf_pins]
    }
  }
  return $content
}

namespace eval ::balance {
  variable offsets [dict create]
  # Extracted less estimated aim of each sink, for a balance on the
  # routed block
  variable correction [dict create]
  variable root_gates {^u_gate_\w+\.u_icg$}
  # On a routed block the chains go in front of the root gates, so that
  # the gate's output net keeps its wire and its parasitics.
  variable after_gate 1
}

proc find_groups {block clock} {
  set ::balance::heads [dict create $clock [dict create input {} parent {} sinks {} own_roots {} leaves {}]]
  tree_walk [[$block findBTerm $clock] getNet] $clock {}
  return $::balance::heads
}

# The database escapes brackets in names and the timer may not.
proc pin_key {name} {
  string map {\\ {}} $name
}

# Arrival of every sink at both corners, in ps, and the arrival that
# the balance aims with. Wire-heavy branches are relatively later at FF
# than at SS, so a branch balanced at SS alone can be the latest at FF.
# The aim is therefore the mean of the SS arrival and the FF arrival
# scaled by the ratio of the two corners' mean insertion delays, less
# the sink's planned offset.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set sum_slow 0.0
  set sum_fast 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set key [pin_key [sta::get_full_name $pin]]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      set times [dict map {corner time} $corners {expr {$time * 1e12}}]
      dict set arrivals $key $times
      set sum_slow [expr {$sum_slow + [dict get $times slow]}]
      set sum_fast [expr {$sum_fast + [dict get $times fast]}]
    }
  }
  if {![info exists ::balance::ratio]} {
    set ::balance::ratio [expr {$sum_slow / $sum_fast}]
    puts [format "balance: SS to FF insertion ratio %.3f" $::balance::ratio]
  }
  dict for {key times} $arrivals {
    set offset [expr {[dict exists $::balance::offsets $key] ? [dict get $::balance::offsets $key] : 0.0}]
    set correction [expr {[dict exists $::balance::correction $key] ? [dict get $::balance::correction $key] : 0.0}]
    dict set arrivals $key aim [expr {([dict get $times slow] + $::balance::ratio * [dict get $times fast]) / 2 - $offset + $correction}]
  }
  return $arrivals
}

# Port registers
# The first register behind each data input and the last in front of
# each output, found through at most four cells of logic and buffers.
proc sequential {instance} {
  set master [$instance getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

proc port_registers {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT") != [$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[sequential $instance]} {
      lappend found [pin_key [$instance getName]]
    } elseif {$depth < 4} {
      foreach other [$instance getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend found {*}[port_registers $next $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc input_port_registers {block skip} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp $skip [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lappend found {*}[port_registers [$bterm getNet] INPUT 0]
  }
  return [lsort -unique $found]
}

# Planned offsets, in SS terms: input port registers 18 ps and macros
# 80 ps ahead of the target
proc planned_offsets {block} {
  set ::balance::offsets [dict create]
  foreach register [input_port_registers $block {^(clk|csr_clk|rst_n|csr_rst_n|scan_|test_mode)}] {
    dict set ::balance::offsets $register/CLK -18.0
  }
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      dict set ::balance::offsets [pin_key [$instance getName]]/clk -80.0
    }
  }
}

proc group_mean {heads head arrivals {corner aim}} {
  set sum 0.0
  set count 0
  foreach pin [dict get $heads $head sinks] {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  expr {$sum / $count}
}

# The next delay cell name that the database does not hold yet; a
# second balance on the same block continues the numbers.
proc fresh_name {block} {
  upvar #0 ::balance::serial serial
  if {![info exists serial]} {
    set serial 0
  }
  while {[$block findInst clkbal_$serial] ne "NULL" || [$block findNet clkbal_${serial}_net] ne "NULL"} {
    incr serial
  }
  set name clkbal_$serial
  incr serial
  return $name
}

# Delay buffers in front of a pin
# Chains are made of HB1xp67 delay cells, which give about the delay of
# a BUFx2 for less than half its switched energy; the chains of the
# ungated groups run while the block idles. The element that drives a
# clock gate (2.3 fF) or a macro is a BUFx2.
proc chain_end_master {iterm master} {
  set instance [$iterm getInst]
  if {[clock_gate $instance] || [[$instance getMaster] isBlock]} {
    return [drive_master]
  }
  return $master
}

proc drive_master {} {
  [ord::get_db] findMaster BUFx2_ASAP7_75t_L
}

proc delay_pin {block iterm count master} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set created {}
  set end_master [chain_end_master $iterm $master]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name [fresh_name $block]
    # The last one created drives the pin.
    set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $end_master : $master}] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    $iterm disconnect
    $iterm connect $output_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
  }
  return $created
}

# One buffer in front of a set of loads on a net, then a chain in front
# of that buffer. The buffer that drives the loads can be a strong one,
# because behind a root gate it takes over the gate's whole load.
proc delay_loads {block iterms count master {drive_master ""} {source ""}} {
  if {$drive_master eq ""} {
    set drive_master [drive_master]
  }
  set net [expr {$source eq "" ? [[lindex $iterms 0] getNet] : $source}]
  set name [fresh_name $block]
  set buffer [odb::dbInst_create $block $drive_master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    $iterm disconnect
    $iterm connect $output_net
  }
  $buffer setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
  $buffer setPlacementStatus PLACED
  set created [list $buffer]
  if {$count > 1} {
    lappend created {*}[delay_pin $block [$buffer findITerm A] [expr {$count - 1}] $master]
  }
  return $created
}

# Late leaves split
# A leaf whose sinks lie far apart, or whose buffer drives a long wire,
# arrives well after the rest of its group, and delay elsewhere cannot
# cure it. Its sinks are split into clusters of at most six within
# 15 um, each on a BUFx4 of its own driven from the net ahead of the old
# leaf buffer, which makes them early; the leaf pass then delays them.
proc leaf_means {heads arrivals} {
  set found [dict create]
  dict for {head info} $heads {
    set leaves {}
    foreach leaf [dict get $info leaves] {
      lassign $leaf point pins
      set values {}
      foreach {iterm key} $pins {
        if {[dict exists $arrivals $key]} {
          lappend values [dict get $arrivals $key aim]
        }
      }
      if {[llength $values] > 0} {
        lappend leaves [list $point $pins [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
      }
    }
    if {[llength $leaves] >= 2} {
      dict set found $head $leaves
    }
  }
  return $found
}

# The late end of a group: its 90th percentile by sinks
proc leaf_reference {leaves} {
  set total [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 3}]]
  set seen 0
  foreach leaf [lsort -real -index 2 $leaves] {
    incr seen [lindex $leaf 3]
    if {$seen >= 0.9 * $total} {
      return [lindex $leaf 2]
    }
  }
  return [lindex [lsort -real -index 2 $leaves] end 2]
}

proc split_leaf {block point pins master} {
  set leaf_buffer [$point getInst]
  set upstream [$point getNet]
  set remaining {}
  foreach {iterm key} $pins {
    set box [[$iterm getInst] getBBox]
    lappend remaining [list $iterm [$box xMin] [$box yMin]]
  }
  set remaining [lsort -integer -index 1 $remaining]
  set limit [ord::microns_to_dbu 15.0]
  set clusters 0
  while {[llength $remaining] > 0} {
    lassign [lindex $remaining 0] seed seed_x seed_y
    set members {}
    set rest {}
    foreach item $remaining {
      lassign $item iterm x y
      if {[llength $members] < 6 && abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
        lappend members $item
      } else {
        lappend rest $item
      }
    }
    set remaining $rest
    delay_loads $block [lmap item $members {lindex $item 0}] 1 $master $master $upstream
    incr clusters
  }
  # The old leaf buffer drives nothing now.
  set output_net [[$leaf_buffer findITerm Y] getNet]
  set loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $output_net
  }
  return $clusters
}

# A leaf whose buffer lies more than reach um from one of its sinks is
# split too: u_grid3.write_done, 74 um from its leaf buffer, had 67.6 ps
# of clock slew at TT against 60 (runs record 09_hold_cells).
proc leaf_reach {point pins} {
  set box [[$point getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set reach 0
  foreach {iterm key} $pins {
    set sink [[$iterm getInst] getBBox]
    set reach [expr {max($reach, abs([$sink xMin] - $x) + abs([$sink yMin] - $y))}]
  }
  ord::dbu_to_microns $reach
}

proc late_leaf_pass {block clock margin reach master} {
  set heads [find_groups $block $clock]
  set arrivals [sink_arrivals]
  set split 0
  set clusters 0
  dict for {head leaves} [leaf_means $heads $arrivals] {
    set reference [leaf_reference $leaves]
    foreach leaf $leaves {
      lassign $leaf point pins mean
      if {$point ne "" && ($mean - $reference >= $margin || [leaf_reach $point $pins] > $reach)} {
        incr clusters [split_leaf $block $point $pins $master]
        incr split
      }
    }
  }
  return [list $split $clusters]
}

# Leaves of a group to its late end
# Within a group the tree builder leaves some leaf nets, and sinks hung
# on an upper net, up to 90 ps earlier than the rest. Each leaf earlier
# than the group's 90th percentile (by sinks) by a step or more gets
# delay in front of its buffer, or a buffer of its own for sinks on a
# net that also drives buffers.
proc leaf_pass {block clock step master} {
  set heads [find_groups $block $clock]
  set arrivals [sink_arrivals]
  set inserted 0
  dict for {head leaves} [leaf_means $heads $arrivals] {
    set reference [leaf_reference $leaves]
    foreach leaf $leaves {
      lassign $leaf point pins mean
      set count [expr {int(($reference - $mean) / $step)}]
      if {$count <= 0} {
        continue
      }
      if {$point ne ""} {
        delay_pin $block $point $count $master
      } else {
        delay_loads $block [lmap {iterm key} $pins {set iterm}] $count $master
      }
      incr inserted $count
    }
  }
  return $inserted
}

# Balance
# Delay goes in as high in the tree as it can: at a head's input the
# least delay that all groups below it need, and at the roots of its own
# sinks what they need beyond that. Groups later than their target are
# left as they are.
proc head_need {head} {
  upvar #0 ::balance::children children ::balance::need_own need_own ::balance::need need
  set values {}
  if {[dict exists $need_own $head]} {
    lappend values [dict get $need_own $head]
  }
  if {[dict exists $children $head]} {
    foreach child [dict get $children $head] {
      set value [head_need $child]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  dict set need $head [tcl::mathfunc::min {*}$values]
  return [dict get $need $head]
}

proc head_apply {block head applied step master} {
  upvar #0 ::balance::children children ::balance::need_own need_own ::balance::need need \
    ::balance::heads heads ::balance::inserted inserted
  if {[dict exists $need_own $head]} {
    set extra [expr {[dict get $need_own $head] - $applied}]
    set count [expr {int($extra / $step)}]
    if {$count > 0} {
      foreach iterm [dict get $heads $head own_roots] {
        delay_pin $block $iterm $count $master
        incr inserted $count
      }
    }
  }
  if {![dict exists $children $head]} {
    return
  }
  foreach child [dict get $children $head] {
    if {![dict exists $need $child]} {
      continue
    }
    set extra [expr {[dict get $need $child] - $applied}]
    set count [expr {max(0, int($extra / $step))}]
    if {$count > 0} {
      set instance [[dict get $heads $child input] getInst]
      if {[root_gate $instance] && $::balance::after_gate} {
        # The chain behind a root gate sits beside the gate and ends in
        # a BUFx12, which drives what the gate drove.
        delay_loads_at $block $instance [gate_loads $instance] $count $master
      } else {
        delay_pin $block [dict get $heads $child input] $count $master
      }
      incr inserted $count
    }
    head_apply $block $child [expr {$applied + $count * $step}] $step $master
  }
}

# Delay for everything below a root gate goes right after it, so that it
# runs only while the gate is open. Below the gates that synthesis
# inferred it stays in front of the clock pin: their enables come from
# registers of their own group or from the transform ready inputs, and a
# gate clocked early would leave those paths too little time.
proc root_gate {instance} {
  regexp $::balance::root_gates [$instance getName]
}

proc delay_loads_at {block instance iterms count master} {
  set driver [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  # Beside the gate rather than at the centre of its loads
  set location [$instance getLocation]
  foreach created [delay_loads $block $iterms $count $master $driver] {
    $created setLocation {*}$location
  }
}

proc gate_loads {instance} {
  set loads {}
  foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Trunk
# The root gates are brought to the arrival of the latest one by delay
# in front of their clock pins.
proc trunk_gates {block clock} {
  set gates {}
  dict for {head info} [find_groups $block $clock] {
    if {[dict get $info parent] eq $clock} {
      set input [dict get $info input]
      if {[root_gate [$input getInst]]} {
        lappend gates $input
      }
    }
  }
  return $gates
}

proc gate_arrival {iterm} {
  set pin [sta::find_pin [pin_key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set times [dict values [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
  set corners [lindex $times 0]
  expr {([dict get $corners slow] + $::balance::ratio * [dict get $corners fast]) * 0.5e12}
}

proc trunk_pass {block clock step master} {
  sta::worst_slack_cmd max
  set gates [trunk_gates $block $clock]
  set arrivals {}
  foreach iterm $gates {
    lappend arrivals [gate_arrival $iterm]
  }
  if {[llength $gates] == 0} {
    return [list 0 0.0 0.0 0]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set inserted 0
  foreach iterm $gates arrival $arrivals {
    set count [expr {int(($latest - $arrival) / $step)}]
    if {$count > 0} {
      delay_pin $block $iterm $count $master
      incr inserted $count
    }
  }
  return [list [llength $gates] $latest [expr {[tcl::mathfunc::min {*}$arrivals]}] $inserted]
}

proc balance_pass {block clock target step master} {
  set heads [find_groups $block $clock]
  set arrivals [sink_arrivals]
  set ::balance::children [dict create]
  set ::balance::need_own [dict create]
  set ::balance::need [dict create]
  set ::balance::inserted 0
  dict for {head info} $heads {
    set parent [dict get $info parent]
    if {$parent ne ""} {
      dict lappend ::balance::children $parent $head
    }
    set mean [group_mean $heads $head $arrivals]
    if {$mean ne ""} {
      dict set ::balance::need_own $head [expr {$target - $mean}]
    }
  }
  head_need $clock
  head_apply $block $clock 0.0 $step $master
  return $::balance::inserted
}

# Group means at both corners, latest first
proc report_groups {block clock {limit 1000}} {
  set heads [find_groups $block $clock]
  set arrivals [sink_arrivals]
  set rows {}
  dict for {head info} $heads {
    set aim [group_mean $heads $head $arrivals]
    if {$aim eq ""} {
      continue
    }
    set slow [group_mean $heads $head $arrivals slow]
    set fast [group_mean $heads $head $arrivals fast]
    set values [lmap pin [dict get $info sinks] {dict get $arrivals $pin slow}]
    lappend rows [list $head [llength $values] $aim $slow $fast [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  puts [format "%-36s %6s %8s %8s %8s %8s %8s" group sinks aim slow fast "min slow" "max slow"]
  foreach row [lrange $rows 0 [expr {$limit - 1}]] {
    puts [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  return $rows
}
