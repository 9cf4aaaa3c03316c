# Steps shared by the ECO rounds on a routed database

# Place and master of every cell before a repair
proc cell_snapshot {block} {
  set placed [dict create]
  set masters [dict create]
  foreach instance [$block getInsts] {
    dict set placed [$instance getName] [$instance getLocation]
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  return [list $placed $masters]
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

# Wires of the changed nets out
# Every net on a new, resized or moved cell loses its wire; the
# incremental global route, started before the repair, gives it new
# guides. Returns the number of changed nets.
proc changed_wires_out {block placed masters congestion_report} {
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
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  set destroyed 0
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $changed_nets] changed nets, $destroyed wires removed"
  return [dict size $changed_nets]
}
