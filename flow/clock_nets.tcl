# Clock nets of the routed block, placement estimate against extraction

# Inputs
foreach name {CLOCK_NETS_ODB CLOCK_NETS_SPEF CLOCK_NETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_nets: $name is not set"
  }
}
set database [file normalize $::env(CLOCK_NETS_ODB)]
set spef [file normalize $::env(CLOCK_NETS_SPEF)]
set out [file normalize $::env(CLOCK_NETS_OUT)]
foreach file [list $database $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    error "clock_nets: cannot read $file"
  }
}

# Session as the balance opens it
# open_stage reads its database from REM_BUILD.
source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/clock_balance.tcl
set ::env(REM_BUILD) [file dirname $database]
open_stage [file tail $database] 1
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Clock nets by walking from the ports
set nets [dict create]
set order {}
set queue {}
foreach clock {clk csr_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_nets: no net on port $clock"
  }
  lappend queue [list [$bterm getNet] $clock port $clock {}]
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] net clock driver_cell driver input_pin
  set name [$net getName]
  if {[dict exists $nets $name]} {
    error "clock_nets: $name is reached twice, from [dict get $nets $name driver] and $driver"
  }
  set loads {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set pin "[$instance getName]/[[$iterm getMTerm] getName]"
    set output_net NULL
    if {[clock_gate $instance]} {
      set kind gate
      set output_net [[$instance findITerm GCLK] getNet]
    } elseif {[clock_buffer $instance]} {
      set output_net [[$instance findITerm Y] getNet]
      set kind [expr {$output_net eq "NULL" ? "dummy" : "buffer"}]
    } elseif {[sequential $instance]} {
      set kind sink
    } else {
      set kind other
    }
    lappend loads [list $pin $kind [$instance getName]]
    if {$output_net ne "NULL"} {
      lappend children [$output_net getName]
      lappend queue [list $output_net $clock [[$instance getMaster] getName] [$instance getName] $pin]
    }
  }
  dict set nets $name [dict create net $net clock $clock driver_cell $driver_cell driver $driver \
    input_pin $input_pin loads $loads children $children]
  lappend order $name
}

# Clock nets off the walk
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $nets [$net getName]]} {
    error "clock_nets: clock net [$net getName] is not reached from clk or csr_clk"
  }
}
puts "clock_nets: [llength $order] clock nets"

# Sinks below each net
foreach name [lreverse $order] {
  set sinks 0
  foreach load [dict get $nets $name loads] {
    if {[lindex $load 1] eq "sink"} {
      incr sinks
    }
  }
  foreach child [dict get $nets $name children] {
    incr sinks [dict get $nets $child sinks]
  }
  dict set nets $name sinks $sinks
}

# Routed length by layer
# The router writes every segment as a path of its own, so the decoder
# below sums point to point on the current layer. It does not follow
# junctions and stops on one rather than miss a segment.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set decoder [odb::dbWireDecoder]
foreach name $order {
  set wire [[dict get $nets $name net] getWire]
  if {$wire eq "NULL"} {
    error "clock_nets: clock net $name has no routed wire"
  }
  set lengths [dict create]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_JUNCTION} {
      error "clock_nets: wire of $name has a junction"
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous previous_x previous_y
        dict incr lengths $layer [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  dict set nets $name routed [expr {double($total) / $microns}]
  dict set nets $name shares [lmap layer $layers {
    expr {$total > 0 && [dict exists $lengths $layer] ? double([dict get $lengths $layer]) / $total : 0.0}
  }]
}

# Classes
# The first rule that matches gives the class:
#   trunk        driven by the clock port
#   gate_output  driven by a clock gate (ICG)
#   chain        driven by an HB*xp67 delay cell, or from one balance
#                chain cell (clkbal_*) to others only
#   leaf         drives register or macro clock pins
#   trunk        a tree buffer to gates or buffers, routed over 60 um
#   branch       a tree buffer to gates or buffers, 60 um or less
# A trunk net with a non-default rule is trunk_ndr. Dummy loads (tree
# inverters with no output net) count as tree loads.
foreach name $order {
  set entry [dict get $nets $name]
  set loads [dict get $entry loads]
  set kinds [lsort -unique [lmap load $loads {lindex $load 1}]]
  if {[llength $loads] == 0} {
    error "clock_nets: $name has no loads and cannot be classified"
  }
  foreach load $loads {
    if {[lindex $load 1] eq "other"} {
      error "clock_nets: $name drives [lindex $load 0], neither a register, a macro nor a tree cell, so it cannot be classified"
    }
  }
  set driver_cell [dict get $entry driver_cell]
  set chain_only [expr {[string match clkbal_* [dict get $entry driver]]}]
  foreach load $loads {
    if {![string match clkbal_* [lindex $load 2]]} {
      set chain_only 0
    }
  }
  if {$driver_cell eq "port"} {
    set class trunk
  } elseif {[string match ICG* $driver_cell]} {
    set class gate_output
  } elseif {[string match HB*xp67_* $driver_cell] || $chain_only} {
    set class chain
  } elseif {![regexp {^(BUF|HB|INV|CKINV)} $driver_cell]} {
    error "clock_nets: $name is driven by $driver_cell and cannot be classified"
  } elseif {"sink" in $kinds} {
    set class leaf
  } elseif {[dict get $entry routed] > 60.0} {
    set class trunk
  } else {
    set class branch
  }
  set rule [[dict get $entry net] getNonDefaultRule]
  dict set nets $name ndr [expr {$rule eq "NULL" ? "no" : "yes"}]
  if {$class eq "trunk" && $rule ne "NULL"} {
    set class trunk_ndr
  }
  dict set nets $name class $class
}

# Timer pins
# The database escapes brackets in names and the timer may not.
proc timer_pin {name} {
  foreach candidate [list [pin_key $name] $name] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  error "clock_nets: no timer pin $name"
}

# Only the slow corner reads the SPEF, and there a net can come out
# faster than on the estimate at FF, so the worst path over both corners
# is not taken. The path tag names the corner.
proc slow_arrival {pin edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock_nets: no clock arrival at [get_full_name $pin] at the slow corner"
  }
  return $latest
}

# Driver to farthest load, late arrivals at SS with the constraints'
# derates, rising at the loads. A port's net counts from the clock edge,
# so it includes the port's driving cell.
proc net_delay {entry} {
  set input_pin [dict get $entry input_pin]
  if {$input_pin eq ""} {
    set start 0.0
  } else {
    set edge [expr {[regexp {^(INV|CKINV)} [dict get $entry driver_cell]] ? "fall" : "rise"}]
    set start [slow_arrival [timer_pin $input_pin] $edge]
  }
  set latest $start
  foreach load [dict get $entry loads] {
    set latest [expr {max($latest, [slow_arrival [timer_pin [lindex $load 0]] rise])}]
  }
  expr {$latest - $start}
}

proc wire_capacitance {name scene} {
  set net [sta::find_net [pin_key $name]]
  if {$net eq "NULL" || $net eq ""} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "clock_nets: no timer net $name"
  }
  expr {([$net capacitance $scene max] - [$net pin_capacitance $scene max]) * 1e15}
}

# Resistance and capacitance of the wanted nets in a SPEF file, in ohm
# and fF: the sum of the resistors and the net's total capacitance.
proc spef_totals {file wanted} {
  set channel [open $file r]
  set names [dict create]
  set totals [dict create]
  set resistance_scale 1.0
  set capacitance_scale 1.0
  set current ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [regexp -all -inline {\S+} $line]
      switch -- [lindex $fields 0] {
        *R_UNIT {
          set resistance_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3 MOHM 1e6} [lindex $fields 2]]}]
        }
        *C_UNIT {
          set capacitance_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [lindex $fields 2]]}]
        }
        *D_NET {
          set reference [lindex $fields 1]
          set name [string map {\\ {}} [expr {[dict exists $names $reference] ? [dict get $names $reference] : $reference}]]
          set current [expr {[dict exists $wanted $name] ? $name : ""}]
          if {$current ne ""} {
            dict set totals $current [list [expr {[lindex $fields 2] * $capacitance_scale}] 0.0]
          }
          set section ""
        }
        *RES {
          set section res
        }
        *CAP - *CONN - *END {
          set section ""
        }
        default {
          if {[regexp {^\*\d+$} [lindex $fields 0]] && [llength $fields] == 2} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
    } elseif {$section eq "res" && $current ne ""} {
      lassign [dict get $totals $current] capacitance resistance
      dict set totals $current [list $capacitance [expr {$resistance + [lindex $line 3] * $resistance_scale}]]
    }
  }
  close $channel
  return $totals
}

set wanted [dict create]
foreach name $order {
  dict set wanted [pin_key $name] 1
}
set scene [sta::find_scene slow]

# Placement estimate
# The estimate is written beside the table for its resistances, and the
# tool adds the corner's name to the file name.
set estimate_base [file rootname $out]_estimate.spef
estimate_parasitics -placement -spef_file $estimate_base
sta::worst_slack_cmd max
foreach name $order {
  dict set nets $name estimated_cap [wire_capacitance $name $scene]
  dict set nets $name estimated_delay [net_delay [dict get $nets $name]]
}
set estimate_spef [file rootname $out]_estimate_slow.spef
set estimated [spef_totals $estimate_spef $wanted]

# Extraction at SS
read_spef -corner slow $spef
sta::worst_slack_cmd max
set extracted [spef_totals $spef $wanted]
foreach name $order {
  set key [pin_key $name]
  if {![dict exists $extracted $key]} {
    error "clock_nets: clock net $name has no entry in $spef"
  }
  if {![dict exists $estimated $key]} {
    error "clock_nets: clock net $name has no entry in $estimate_spef"
  }
  set capacitance [wire_capacitance $name $scene]
  set spef_capacitance [lindex [dict get $extracted $key] 0]
  # A net whose timer capacitance differs from its SPEF total still
  # carries the estimate.
  if {abs($capacitance - $spef_capacitance) > 0.01 * $spef_capacitance + 0.01} {
    error [format "clock_nets: %s has %.3f fF in the timer against %.3f fF in %s" $name $capacitance $spef_capacitance $spef]
  }
  dict set nets $name extracted_cap $capacitance
  dict set nets $name extracted_delay [net_delay [dict get $nets $name]]
}

# Table
set channel [open $out w]
puts $channel [join [list net clock class driver_cell fanout sinks routed_um {*}[lmap layer $layers {string cat share_ $layer}] \
  ndr estimated_cap_ff estimated_res_ohm extracted_cap_ff extracted_res_ohm estimated_delay_ps extracted_delay_ps] \t]
foreach name $order {
  set entry [dict get $nets $name]
  set key [pin_key $name]
  puts $channel [join [list $name [dict get $entry clock] [dict get $entry class] [dict get $entry driver_cell] \
    [llength [dict get $entry loads]] [dict get $entry sinks] [format %.3f [dict get $entry routed]] \
    {*}[lmap share [dict get $entry shares] {format %.3f $share}] [dict get $entry ndr] \
    [format %.3f [dict get $entry estimated_cap]] [format %.2f [lindex [dict get $estimated $key] 1]] \
    [format %.3f [dict get $entry extracted_cap]] [format %.2f [lindex [dict get $extracted $key] 1]] \
    [format %.2f [dict get $entry estimated_delay]] [format %.2f [dict get $entry extracted_delay]]] \t]
}
close $channel
puts "clock_nets: [llength $order] rows in $out"
