# Scan chains reordered by clock leaf

# Stitching by location (scan_stitch.tcl) comes before the tree, so a
# chain crosses from one leaf to the next wherever its walk does, and
# each such hop needs hold cells in shift: the two clock paths part at
# the leaf's parent and carry the OCV split. Once the tree is built each
# chain keeps its flops and its ports, and its flops are regrouped so
# that the flops of one leaf follow each other. Leaves follow in the
# chain's own order, by the mean position of their flops in it.

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reorder_is_scan_flop {instance} {
  return [string match SDFH* [[$instance getMaster] getName]]
}

proc reorder_is_buffer {instance} {
  return [regexp {^(BUF|HB)} [[$instance getMaster] getName]]
}

# Scan-side source of a scan input: the flop whose QN reaches it through
# buffers only, or the port that does
proc reorder_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set instance [$driver getInst]
    if {[reorder_is_scan_flop $instance]} {
      return [list flop $instance]
    }
    if {![reorder_is_buffer $instance]} {
      return {}
    }
    set net [[$instance findITerm A] getNet]
  }
  return {}
}

# A buffer left without loads goes, and so on up its input
proc reorder_prune {net} {
  global reorder_pruned
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [reorder_driver $net]
    if {$driver eq "NULL" || ![reorder_is_buffer [$driver getInst]]} {
      return
    }
    set instance [$driver getInst]
    set input [[$instance findITerm A] getNet]
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $net
    incr reorder_pruned
    set net $input
  }
}

proc reorder_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc reorder_crossings {chain} {
  set crossings 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[reorder_leaf [lindex $chain $index]] ne [reorder_leaf [lindex $chain [expr {$index - 1}]]]} {
      incr crossings
    }
  }
  return $crossings
}

proc reorder_scan_chains {chain_count} {
  global reorder_pruned
  set reorder_pruned 0
  set block [ord::get_db_block]

  # Chains as stitched
  set first_flop [dict create]
  set next_flop [dict create]
  set flop_count 0
  foreach instance [$block getInsts] {
    if {![reorder_is_scan_flop $instance]} {
      continue
    }
    incr flop_count
    set source [reorder_source [[$instance findITerm SI] getNet]]
    lassign $source kind from
    switch -- $kind {
      port {
        if {![regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
          error "scan_reorder: [$instance getName] takes SI from port $from"
        }
        dict set first_flop $chain $instance
      }
      flop {
        if {[dict exists $next_flop [$from getName]]} {
          error "scan_reorder: [$from getName] feeds two scan inputs"
        }
        dict set next_flop [$from getName] $instance
      }
      default {
        error "scan_reorder: the scan input of [$instance getName] has no scan source"
      }
    }
  }
  if {[dict size $first_flop] != $chain_count} {
    error "scan_reorder: [dict size $first_flop] chains found, not $chain_count"
  }

  set total_before 0
  set total_after 0
  set walked 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set flop [dict get $first_flop $chain]
    while 1 {
      lappend flops $flop
      if {![dict exists $next_flop [$flop getName]]} {
        break
      }
      set flop [dict get $next_flop [$flop getName]]
    }
    incr walked [llength $flops]

    # The chain's end at its port buffer
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [[reorder_driver $out_net] getInst]
    if {![reorder_is_buffer $port_buffer]} {
      error "scan_reorder: scan_out\[$chain\] has no port buffer"
    }
    lassign [reorder_source [[$port_buffer findITerm A] getNet]] kind last
    if {$kind ne "flop" || $last ne [lindex $flops end]} {
      error "scan_reorder: chain $chain does not end at its scan_out port"
    }

    # Units: a synchronizer's first stage stays just ahead of its second
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {[regexp {_sync\.meta} [$flop getName]]} {
        incr index
        if {$index >= [llength $flops]} {
          error "scan_reorder: chain $chain ends on the first stage [$flop getName]"
        }
        lappend units [list $index [list $flop [lindex $flops $index]]]
      } else {
        lappend units [list $index [list $flop]]
      }
    }

    # Leaves by the mean position of their units
    set positions [dict create]
    foreach unit $units {
      lassign $unit index members
      dict lappend positions [reorder_leaf [lindex $members end]] $index
    }
    set leaves {}
    dict for {leaf indices} $positions {
      lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]]
    }
    set order {}
    foreach item [lsort -real -index 1 $leaves] {
      dict set order [lindex $item 0] [dict size $order]
    }
    set keyed {}
    foreach unit $units {
      lassign $unit index members
      lappend keyed [list [dict get $order [reorder_leaf [lindex $members end]]] $index $members]
    }
    set reordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend reordered {*}[lindex $item 2]
    }

    # Restitching: the first scan input keeps the net from scan_in, each
    # next one takes its new predecessor's QN, and the port buffer the last
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets {}
    foreach flop $reordered {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set previous $head
    foreach flop $reordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set buffer_input [$port_buffer findITerm A]
    lappend old_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    foreach net [lsort -unique $old_nets] {
      reorder_prune $net
    }

    incr total_before [reorder_crossings $flops]
    incr total_after [reorder_crossings $reordered]
  }
  if {$walked != $flop_count} {
    error "scan_reorder: the chains hold $walked of $flop_count scan flops"
  }
  puts "scan_reorder: $flop_count flops in $chain_count chains, hops between clock leaves $total_before before and $total_after after, $reorder_pruned buffers removed"
}
