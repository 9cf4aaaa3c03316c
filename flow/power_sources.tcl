# Supply feed points for sign-off, from the M7 straps of a routed database
# Usage: POWER_DB=FILE POWER_SOURCES=FILE openroad -exit -no_init flow/power_sources.tcl
# A DEF input also needs PLATFORM_DIR for the technology and cell LEFs.

proc stop {message} {
  puts "power-sources: ERROR $message"
  exit 2
}

foreach name {POWER_DB POWER_SOURCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(POWER_DB)
set output $::env(POWER_SOURCES)
if {![file isfile $database] || ![file readable $database]} {
  stop "cannot read database '$database'"
}
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    stop "PLATFORM_DIR is not set, so the LEFs for $database cannot be found"
  }
  set status [catch {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_def $database
  } message]
} else {
  set status [catch {read_db $database} message]
}
if {$status} {
  stop "cannot read '$database': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
if {$core_x1 <= $core_x0 || $core_y1 <= $core_y0} {
  stop "$database has an empty core area"
}

# Feed grid
# Each rail gets a point every 50 um in both directions, VDD offset by
# 25 um from VSS, and one every 50 um along each core edge. A target
# moves to the nearest M7 strap of its rail. That strap must lie within
# half a pitch, because a farther one would leave part of the core with
# no feed nearby.
set feed_pitch 50.0
set reach [expr {$feed_pitch / 2}]
set feeds [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name in $database"
  }

  # Straps as {x y0 y1}, pieces of one strap merged
  set pieces [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set key [list [$box xMin] [$box xMax]]
      set span [list [$box yMin] [$box yMax]]
      if {[dict exists $pieces $key]} {
        lassign [dict get $pieces $key] low high
        set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
      }
      dict set pieces $key $span
    }
  }
  set straps {}
  dict for {key span} $pieces {
    set x [ord::dbu_to_microns [expr {([lindex $key 0] + [lindex $key 1]) / 2}]]
    set y0 [ord::dbu_to_microns [lindex $span 0]]
    set y1 [ord::dbu_to_microns [lindex $span 1]]
    if {$y1 - $y0 > 0.5 * ($core_y1 - $core_y0)} {
      lappend straps [list $x $y0 $y1]
    }
  }
  if {[llength $straps] == 0} {
    stop "no M7 straps on $net_name in $database"
  }

  set offset [expr {$net_name eq "VDD" ? $reach : 0.0}]
  set columns {}
  for {set x [expr {$core_x0 + $offset}]} {$x <= $core_x1} {set x [expr {$x + $feed_pitch}]} {
    lappend columns $x
  }
  set rows {}
  for {set y [expr {$core_y0 + $offset}]} {$y <= $core_y1} {set y [expr {$y + $feed_pitch}]} {
    lappend rows $y
  }
  set targets {}
  foreach x $columns {
    foreach y [concat $rows [list $core_y0 $core_y1]] {
      lappend targets [list $x $y]
    }
  }
  foreach y $rows {
    lappend targets [list $core_x0 $y] [list $core_x1 $y]
  }
  lappend targets [list $core_x0 $core_y0] [list $core_x1 $core_y1] \
                  [list $core_x0 $core_y1] [list $core_x1 $core_y0]

  set points {}
  foreach target $targets {
    lassign $target target_x target_y
    set best {}
    foreach strap $straps {
      if {$best eq {} || abs([lindex $strap 0] - $target_x) < abs([lindex $best 0] - $target_x)} {
        set best $strap
      }
    }
    lassign $best x y0 y1
    if {abs($x - $target_x) > $reach} {
      stop [format "no M7 strap of %s within %.1f um of the feed target (%.3f, %.3f)" \
        $net_name $reach $target_x $target_y]
    }
    set y [expr {min(max($target_y, $y0 + 0.5), $y1 - 0.5)}]
    set point [list [format %.3f $x] [format %.3f $y]]
    if {$point ni $points} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    stop "no feed points on $net_name"
  }
  dict set feeds $net_name $points

  # Farthest point of the core from a feed, on a 1 um raster
  set farthest 0.0
  for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + 1.0}]} {
    for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + 1.0}]} {
      set nearest {}
      foreach point $points {
        lassign $point feed_x feed_y
        set distance [expr {hypot($feed_x - $x, $feed_y - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  puts [format "power-sources: %s %d M7 straps, %d feed points, no core point farther than %.1f um from a feed" \
    $net_name [llength $straps] [llength $points] $farthest]
}

# Output
# The file is written under a temporary name and renamed, so that a
# failed run leaves the previous file in place.
set lines {}
lappend lines "# Generated by flow/power_sources.tcl (make power-sources) from the M7 straps of [file tail $database]. Do not edit."
lappend lines "\[power\]"
foreach net_name {VDD VSS} {
  lappend lines "sources.$net_name = \["
  foreach point [dict get $feeds $net_name] {
    lappend lines "  \[\"M7\", [join $point {, }]\],"
  }
  lappend lines "\]"
}
file mkdir [file dirname $output]
set partial $output.partial
set channel [open $partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $partial $output
puts "power-sources: wrote $output"
