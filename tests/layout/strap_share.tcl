# Power-strap share of the M6 and M7 routing tracks
# Usage: LAYOUT_DB=FILE LAYOUT_REPORT=FILE openroad -exit tests/layout/strap_share.tcl

set limit_pct 30.0

proc stop {message} {
  puts "strap-share: ERROR $message"
  exit 2
}

foreach name {LAYOUT_DB LAYOUT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(LAYOUT_DB)
if {![file isfile $database] || ![file readable $database]} {
  stop "cannot read database '$database'"
}
if {[catch {read_db $database} message]} {
  stop "cannot read database '$database': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Regions
# The macro field runs from the west edge of the westmost grid macro to
# the east edge of the eastmost one.
set field_x0 {}
set field_x1 {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$instance getBBox]
  if {$field_x0 eq {} || [$box xMin] < $field_x0} {
    set field_x0 [$box xMin]
  }
  if {$field_x1 eq {} || [$box xMax] > $field_x1} {
    set field_x1 [$box xMax]
  }
}
if {$field_x0 eq {}} {
  stop "no fakeram_256x128 macro in $database"
}
set regions [list \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  west [list [$core xMin] [$core yMin] $field_x0 [$core yMax]] \
  field [list $field_x0 [$core yMin] $field_x1 [$core yMax]]]

# Tracks and straps per layer
# A track is taken when a strap, widened by the layer's minimum spacing on
# each side, covers its centre line anywhere inside the region.
set lines {}
lappend lines "database: [file normalize $database]"
lappend lines "west region: x [microns [$core xMin]] to [microns $field_x0] um"
lappend lines "macro field: x [microns $field_x0] to [microns $field_x1] um"
lappend lines "limit: $limit_pct% of the tracks of each layer"
lappend lines ""
lappend lines [format "%-6s %-6s %7s %-16s %-24s %8s %8s %8s" \
  layer region straps width_um pitch_um covered tracks share]
set failures {}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    stop "no layer $layer_name in the technology"
  }
  set spacing [$layer getSpacing]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "no track grid on $layer_name"
  }

  set tracks {}
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    if {$horizontal} {
      lassign [$grid getGridPatternY $index] origin count step
    } else {
      lassign [$grid getGridPatternX $index] origin count step
    }
    for {set track 0} {$track < $count} {incr track} {
      lappend tracks [expr {$origin + $track * $step}]
    }
  }
  set tracks [lsort -integer -unique $tracks]
  if {[llength $tracks] == 0} {
    stop "track grid on $layer_name has no tracks in its preferred direction"
  }

  # Straps as {net low high along_low along_high}, across and along the tracks
  # Pieces of one strap with the same edges are merged, so that a strap cut
  # into segments counts once.
  set pieces [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      stop "no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$horizontal} {
          set key [list $net_name [$box yMin] [$box yMax]]
          set along [list [$box xMin] [$box xMax]]
        } else {
          set key [list $net_name [$box xMin] [$box xMax]]
          set along [list [$box yMin] [$box yMax]]
        }
        if {[dict exists $pieces $key]} {
          lassign [dict get $pieces $key] along_low along_high
          set along [list [expr {min($along_low, [lindex $along 0])}] [expr {max($along_high, [lindex $along 1])}]]
        }
        dict set pieces $key $along
      }
    }
  }
  set straps {}
  dict for {key along} $pieces {
    lappend straps [concat $key $along]
  }
  if {[llength $straps] == 0} {
    stop "no VDD or VSS straps on $layer_name"
  }
  set straps [lsort -integer -index 1 $straps]

  foreach {region area} $regions {
    lassign $area x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] low high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high along_low along_high
    }
    set in_region {}
    foreach strap $straps {
      lassign $strap net strap_low strap_high strap_along_low strap_along_high
      if {$strap_along_high > $along_low && $strap_along_low < $along_high
          && $strap_high > $low && $strap_low < $high} {
        lappend in_region $strap
      }
    }

    # Tracks covered
    array unset taken
    foreach strap $in_region {
      lassign $strap net strap_low strap_high
      set index [expr {[lsearch -sorted -integer -bisect $tracks [expr {$strap_low - $spacing}]] + 1}]
      while {$index < [llength $tracks] && [lindex $tracks $index] < $strap_high + $spacing} {
        set taken([lindex $tracks $index]) 1
        incr index
      }
    }
    set total 0
    set covered 0
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        incr total
        if {[info exists taken($track)]} {
          incr covered
        }
      }
    }
    if {$total == 0} {
      stop "no $layer_name tracks in the $region region"
    }

    # Widths, and pitch between straps of one net
    set widths {}
    set pitches {}
    set previous [dict create]
    foreach strap $in_region {
      lassign $strap net strap_low strap_high
      dict incr widths [microns [expr {$strap_high - $strap_low}]]
      set centre [expr {($strap_low + $strap_high) / 2.0}]
      if {[dict exists $previous $net]} {
        dict incr pitches [microns [expr {round($centre - [dict get $previous $net])}]]
      }
      dict set previous $net $centre
    }
    set width_text {}
    foreach width [lsort -real [dict keys $widths]] {
      lappend width_text "$width ([dict get $widths $width])"
    }
    set pitch_text {}
    foreach pitch [lsort -real [dict keys $pitches]] {
      lappend pitch_text "$pitch ([dict get $pitches $pitch])"
    }

    set share [expr {100.0 * $covered / $total}]
    lappend lines [format "%-6s %-6s %7d %-16s %-24s %8d %8d %7.1f%%" \
      $layer_name $region [llength $in_region] [join $width_text {, }] [join $pitch_text {, }] \
      $covered $total $share]
    if {$share > $limit_pct} {
      lappend failures [format "%s %s region %.1f%%" $layer_name $region $share]
    }
  }
}

lappend lines ""
lappend lines "Widths and pitches are in um with their counts in parentheses. The pitch is"
lappend lines "the distance between neighbouring straps of the same net."
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "strap-share: FAIL above $limit_pct%: [join $failures {, }]"
} else {
  lappend lines "strap-share: PASS every layer and region at or below $limit_pct%"
}

set text [join $lines \n]
file mkdir [file dirname $::env(LAYOUT_REPORT)]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel $text
close $channel
puts $text
exit [expr {[llength $failures] > 0}]
