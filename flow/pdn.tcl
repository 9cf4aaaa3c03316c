# Power grid and feed points

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 2_3_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# West region
# It ends at the west edge of the westmost grid macro.
set west_edge $core_x1
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "fakeram_256x128"} {
    set x [ord::dbu_to_microns [[$instance getBBox] xMin]]
    set west_edge [expr {min($west_edge, $x)}]
  }
}

# Core grid
# Straps of both rails take about 16% of the M6 and 19% of the M7
# tracks, and 28% of the M7 tracks over the west region, where most cells
# sit. A 0.544 um M7 strap with the spacing table's 0.072 um covers 11
# tracks of 0.064 um, so a pair every 8.576 um takes 16% and every
# 5.12 um 28%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.44 -offset 0.5
set west_pitch 5.12
set west_straps [expr {int(($west_edge - $core_x0 - 1.0) / $west_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $west_pitch -offset 0.5 \
  -number_of_straps $west_straps
set field_pitch 8.576
set field_offset [expr {0.5 + $west_straps * $west_pitch}]
set field_straps [expr {int(($core_x1 - $core_x0 - $field_offset - 1.2) / $field_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $field_pitch -offset $field_offset \
  -number_of_straps $field_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks V6 spacing in the
# kit's deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids
# The core's M5 straps cross every macro at 5.4 um, at least two per rail
# over the M4 supply pins of the narrowest macro (16.72 um).
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Feed points
# Each rail is fed on its M7 straps on a 50 um grid, VDD offset by 25 um
# from VSS, and along every core edge at the same pitch.
set feed_pitch 50.0
set feeds [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$y1 - $y0 > 0.5 * ($core_y1 - $core_y0)} {
        lappend straps [list $x $y0 $y1]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "pdn: no M7 straps on $net_name"
  }
  set straps [lsort -real -index 0 $straps]
  set offset [expr {$net_name eq "VDD" ? 25.0 : 0.0}]

  set targets {}
  for {set x [expr {$core_x0 + $offset}]} {$x <= $core_x1} {set x [expr {$x + $feed_pitch}]} {
    for {set y [expr {$core_y0 + $offset}]} {$y <= $core_y1} {set y [expr {$y + $feed_pitch}]} {
      lappend targets [list $x $y]
    }
    lappend targets [list $x $core_y0] [list $x $core_y1]
  }
  for {set y [expr {$core_y0 + $offset}]} {$y <= $core_y1} {set y [expr {$y + $feed_pitch}]} {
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
    set y [expr {min(max($target_y, $y0 + 0.5), $y1 - 0.5)}]
    set point [format {["M7", %.3f, %.3f]} $x $y]
    if {$point ni $points} {
      lappend points $point
    }
  }
  dict set feeds $net_name $points
  puts "pdn: [llength $straps] M7 straps and [llength $points] feed points on $net_name"
}

set channel [open $::env(REM_BUILD)/power_sources.toml w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $feeds $net_name] ",\n  "],\n\]"
}
close $channel

save_stage 2_4_pdn.odb
