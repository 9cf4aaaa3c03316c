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
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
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

# Spacing beside a strap
# Returns the spacing that a minimum-width wire must keep from a strap of the
# given width over the given parallel run, with the rule that sets it. Only
# rules between parallel sides are read, because a wire on a track along a
# strap never meets its line end or corner. A rule that this script cannot
# evaluate stops the check, so that it never counts as no spacing.
proc strap_spacing {layer width run} {
  set name [$layer getName]
  set wire [$layer getMinWidth]
  set wider [expr {max($width, $wire)}]
  set spacing [$layer getSpacing]
  if {$wire <= 0 || $spacing <= 0} {
    stop "$name has no minimum width or no SPACING"
  }
  set rule SPACING

  foreach v54 [$layer getV54SpacingRules] {
    if {[$v54 getCutSameNet]} {
      continue
    }
    if {![$v54 isUnconditional]} {
      stop "$name has a conditional SPACING rule ([microns [$v54 getSpacing]] um) that cannot be evaluated"
    }
    if {[$v54 getSpacing] > $spacing} {
      set spacing [$v54 getSpacing]
    }
  }

  if {[$layer hasV55SpacingRules]} {
    set value [$layer findV55Spacing $wider $run]
    if {$value <= 0} {
      stop "cannot read the PARALLELRUNLENGTH spacing table of $name"
    }
    if {$value > $spacing} {
      set spacing $value
      set rule PARALLELRUNLENGTH
    }
  }

  if {[$layer hasTwoWidthsSpacingRules]} {
    set value [$layer findTwSpacing $width $wire $run]
    if {$value <= 0} {
      stop "cannot read the TWOWIDTHS spacing table of $name"
    }
    if {$value > $spacing} {
      set spacing $value
      set rule TWOWIDTHS
    }
  }

  foreach table [$layer getTechLayerSpacingTablePrlRules] {
    if {[$table isWrongDirection]} {
      continue
    }
    set value [$table getSpacing $wider $run]
    if {$value <= 0} {
      stop "cannot read a LEF58_SPACINGTABLE rule of $name"
    }
    if {$value > $spacing} {
      set spacing $value
      set rule LEF58_SPACINGTABLE
    }
  }

  return [list $spacing $rule]
}

# Tracks and straps per layer
# A track is taken when a minimum-width wire centred on it would come closer
# to a strap than the spacing above, anywhere inside the region.
set lines {}
lappend lines "database: [file normalize $database]"
lappend lines "west region: x [microns [$core xMin]] to [microns $field_x0] um"
lappend lines "macro field: x [microns $field_x0] to [microns $field_x1] um"
lappend lines "limit: $limit_pct% of the tracks of each layer"
set rules {}
set shares {}
set failures {}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    stop "no layer $layer_name in the technology"
  }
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

  # Clearance per strap
  # The clearance runs from the strap edge to the nearest centre line of a
  # track that a wire may use: the spacing plus half the wire width.
  set half_wire [expr {[$layer getMinWidth] / 2.0}]
  array unset clearance
  set classes [dict create]
  foreach strap $straps {
    lassign $strap net strap_low strap_high strap_along_low strap_along_high
    set width [expr {$strap_high - $strap_low}]
    set run [expr {$strap_along_high - $strap_along_low}]
    lassign [strap_spacing $layer $width $run] spacing rule
    set clearance($strap) [expr {$spacing + $half_wire}]
    set class [list $width $spacing $rule]
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] count run_low run_high
      dict set classes $class [list [incr count] [expr {min($run_low, $run)}] [expr {max($run_high, $run)}]]
    } else {
      dict set classes $class [list 1 $run $run]
    }
  }
  dict for {class summary} $classes {
    lassign $class width spacing rule
    lassign $summary count run_low run_high
    set run_text [microns $run_low]
    if {$run_high != $run_low} {
      append run_text " to [microns $run_high]"
    }
    lappend rules [format "%-6s %7d %-9s %-20s %-9s %-11s %-18s %s" \
      $layer_name $count [microns $width] $run_text [microns [$layer getMinWidth]] \
      [microns $spacing] $rule [microns [expr {$spacing + $half_wire}]]]
  }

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
      set reach $clearance($strap)
      set index [expr {[lsearch -sorted -real -bisect $tracks [expr {$strap_low - $reach}]] + 1}]
      while {$index < [llength $tracks] && [lindex $tracks $index] < $strap_high + $reach} {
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
    lappend shares [format "%-6s %-6s %7d %-16s %-24s %8d %8d %7.1f%%" \
      $layer_name $region [llength $in_region] [join $width_text {, }] [join $pitch_text {, }] \
      $covered $total $share]
    if {$share > $limit_pct} {
      lappend failures [format "%s %s region %.1f%%" $layer_name $region $share]
    }
  }
}

lappend lines ""
lappend lines [format "%-6s %7s %-9s %-20s %-9s %-11s %-18s %s" \
  layer straps width_um run_um wire_um spacing_um rule clearance_um]
lappend lines {*}$rules
lappend lines ""
lappend lines [format "%-6s %-6s %7s %-16s %-24s %8s %8s %8s" \
  layer region straps width_um pitch_um covered tracks share]
lappend lines {*}$shares
lappend lines ""
lappend lines "Widths and pitches are in um with their counts in parentheses. The pitch is"
lappend lines "the distance between neighbouring straps of the same net. The spacing is"
lappend lines "the largest of the layer's rules for a wire of the minimum width beside the"
lappend lines "strap over its whole run, and a track is taken when its centre lies closer"
lappend lines "to the strap edge than the clearance."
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
