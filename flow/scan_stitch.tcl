# Scan stitching by location

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 16
set csr_chain 16

# Clock domain of a flop
# Before the tree, a clock pin hangs on a port, an ICG output or a
# buffer; the walk goes back through gates and buffers to the port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set instance [$driver getInst]
    set master_name [[$instance getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$instance findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$instance findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc location {instance} {
  lassign [$instance getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Scan flops by domain
# The first stage of a synchronizer is stitched just ahead of its second
# stage, so that its output feeds nothing but that flop.
set flops(clk) {}
set flops(csr_clk) {}
set first_stages {}
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$instance findITerm CLK] getNet]]
  if {$domain ni {clk csr_clk}} {
    error "scan_stitch: [$instance getName] has no clock from clk or csr_clk"
  }
  if {[regexp {_sync\.meta} [$instance getName]]} {
    lappend first_stages $instance
    continue
  }
  lappend flops($domain) $instance
}

set followers {}
foreach first $first_stages {
  set second_name [string map {.meta .q} [$first getName]]
  regsub {\$_DFF_P_$} $second_name {} second_prefix
  set second NULL
  foreach instance [$block getInsts] {
    if {[string match "${second_prefix}*" [$instance getName]] && $instance ne $first} {
      set second $instance
    }
  }
  if {$second eq "NULL"} {
    error "scan_stitch: no second stage for [$first getName]"
  }
  dict set followers [$second getName] $first
}

# Chain order
# Each domain is cut into columns of equal flop count. Every column holds
# one chain that climbs its west lane and comes back down its east lane,
# so that both ends stand near the south edge, where the scan ports are.
# In a lane the flops of one clock gate are stitched together, so that
# few hops cross between branches of the tree, which would each need hold
# buffers in shift. The gates follow each other by the mean height of
# their flops, and each gate's flops are walked in bands of four rows,
# east and west by turns.
set band_height 1.08
proc clock_source {instance} {
  return [[[$instance findITerm CLK] getNet] getName]
}

proc lane_order {instances ascending} {
  global band_height
  set sum [dict create]
  set count [dict create]
  foreach instance $instances {
    set source [clock_source $instance]
    if {![dict exists $sum $source]} {
      dict set sum $source 0.0
    }
    dict incr count $source
    dict set sum $source [expr {[dict get $sum $source] + [lindex [location $instance] 1]}]
  }
  set means {}
  dict for {source total} $sum {
    lappend means [list $source [expr {$total / [dict get $count $source]}]]
  }
  set rank [dict create]
  set position 0
  set direction [expr {$ascending ? "-increasing" : "-decreasing"}]
  foreach item [lsort -real -index 1 $direction $means] {
    dict set rank [lindex $item 0] $position
    incr position
  }
  set keyed {}
  foreach instance $instances {
    lassign [location $instance] x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$ascending} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list [dict get $rank [clock_source $instance]] $band $along $instance]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc split_by_x {instances parts} {
  set keyed {}
  foreach instance $instances {
    lappend keyed [list [lindex [location $instance] 0] $instance]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set count [llength $sorted]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($part * $count) / $parts}]
    set last [expr {(($part + 1) * $count) / $parts - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

proc column_chain {instances} {
  lassign [split_by_x $instances 2] west east
  return [concat [lane_order $west 1] [lane_order $east 0]]
}

# Chains of the core domain follow the columns from west to east; the
# ports are assigned in the same order of their x position.
set chains {}
foreach column [split_by_x $flops(clk) $core_chains] {
  lappend chains [column_chain $column]
}
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  lappend port_order [list $x $chain]
}
set chain_of_column {}
foreach item [lsort -integer -index 0 $port_order] {
  lappend chain_of_column [lindex $item 1]
}
set chain_flops [dict create]
foreach column_flops $chains chain $chain_of_column {
  dict set chain_flops $chain $column_flops
}
dict set chain_flops $csr_chain [column_chain $flops(csr_clk)]

# Stitching
# SDFH has only QN, so each hop inverts; a chain's shift data alternates
# in polarity, which the shift test accounts for.
set removed_ties 0
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reconnect_si {flop net} {
  global block removed_ties
  set si [$flop findITerm SI]
  set old [$si getNet]
  $si disconnect
  $si connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
    incr removed_ties
  }
}

set report {}
dict for {chain members} $chain_flops {
  # Insert the second stages' partners
  set ordered {}
  foreach flop $members {
    if {[dict exists $followers [$flop getName]]} {
      lappend ordered [dict get $followers [$flop getName]]
    }
    lappend ordered $flop
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$scan_in getNet]
  set previous $in_net
  foreach flop $ordered {
    reconnect_si $flop $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port buffer, which synthesis left on a tie cell, takes the last
  # flop instead.
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set old [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }

  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  lappend report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $ordered] \
    [$first getName] [$last getName]]
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages placed ahead of their second stages"
puts "scan_stitch: $removed_ties scan-input tie cells removed"
foreach line $report {
  puts "scan_stitch: $line"
}

# Left over
set tied 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    set net [[$instance findITerm SI] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
if {$tied > 0} {
  error "scan_stitch: $tied flops still take SI from a tie cell"
}

global_connect
save_stage 3_2_scan_stitch.odb
