# Static IR drop and strap share on the placed design

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Corners
# The drop is given at the typical corner (0.7 V) and at the slow corner
# (0.63 V, 100 C), each with its own cell power.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set supply [dict create typical 0.70 slow 0.63]
define_corners typical slow
foreach {corner tag} {typical TT slow SS} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $::env(REM_BUILD)/3_3_detail_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(REM_ROOT)/constraints/rem_func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

set ir_dir $::env(REM_BUILD)/ir
file mkdir $ir_dir
set report_file $::env(REM_BUILD)/reports/ir.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

# Cell power
# There is no workload activity yet, so the cells run at the timer's
# default activity.
foreach corner {typical slow} {
  report_power -corner $corner > $ir_dir/power_$corner.rpt
}

# Macro power
# The specification's figures at one access per cycle replace the
# macros' Liberty power at both corners.
set macro_power [dict create fakeram_256x128 1.8e-3 fakeram7_128x64 0.9e-3]
set macro_count 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![dict exists $macro_power $master]} {
    continue
  }
  foreach corner {typical slow} {
    set_pdnsim_inst_power -inst [$instance getName] -power [dict get $macro_power $master] -corner $corner
  }
  incr macro_count
}
if {$macro_count != 18} {
  error "ir: $macro_count macros, not 18"
}

# Feed points
# Each point in power_sources.toml becomes a 1 um square on the M7 strap
# under it.
set sources_file $::env(REM_BUILD)/power_sources.toml
set channel [open $sources_file r]
set points [dict create VDD {} VSS {}]
set net_name {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {![dict exists $points $net_name] || $layer ne "M7"} {
      error "ir: feed point '$line' is not on M7 of VDD or VSS"
    }
    dict lappend points $net_name [list $x $y]
  }
}
close $channel
foreach net_name {VDD VSS} {
  if {[llength [dict get $points $net_name]] == 0} {
    error "ir: no feed points for $net_name in $sources_file"
  }
  puts $report "$net_name: [llength [dict get $points $net_name]] feed points on M7"
}

# Drop
puts $report ""
puts $report [format "%-8s %-4s %8s %10s %9s %9s" corner net supply "worst mV" "% of TT" "% of SS"]
foreach corner {typical slow} {
  set volts [dict get $supply $corner]
  set_pdnsim_net_voltage -net VDD -voltage $volts -corner $corner
  set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner
  foreach net_name {VDD VSS} {
    # A source line is x, y, size and voltage, in um and V.
    set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set vsrc_file $ir_dir/${net_name}_$corner.vsrc
    set channel [open $vsrc_file w]
    foreach point [dict get $points $net_name] {
      puts $channel "[lindex $point 0], [lindex $point 1], 1.0, $level"
    }
    close $channel
    set voltage_file $ir_dir/${net_name}_$corner.csv
    analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc_file \
      -voltage_file $voltage_file -error_file $ir_dir/${net_name}_$corner.errors
    # Worst instance voltage from the file, as "instance, voltage" lines
    set worst 0.0
    set instances 0
    set channel [open $voltage_file r]
    foreach line [split [read $channel] \n] {
      set fields [split $line ,]
      if {[llength $fields] < 2 || ![string is double -strict [string trim [lindex $fields end]]]} {
        continue
      }
      set level [string trim [lindex $fields end]]
      set drop [expr {$net_name eq "VDD" ? $volts - $level : $level}]
      set worst [expr {max($worst, $drop)}]
      incr instances
    }
    close $channel
    if {$instances == 0} {
      error "ir: no instance voltages in $voltage_file"
    }
    puts $report [format "%-8s %-4s %7.2fV %10.2f %8.2f%% %8.2f%%" $corner $net_name $volts \
      [expr {1000 * $worst}] [expr {100 * $worst / 0.70}] [expr {100 * $worst / 0.63}]]
  }
}

# Strap share
# A signal track is lost where a strap, widened by the layer's minimum
# spacing and half a minimum wire, covers it. The west region ends at
# the westmost grid macro.
set core [$block getCoreArea]
set west_edge [$core xMax]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "fakeram_256x128"} {
    set west_edge [expr {min($west_edge, [[$instance getBBox] xMin])}]
  }
}
set regions [list west [$core xMin] $west_edge field $west_edge [$core xMax]]

puts $report ""
puts $report [format "%-6s %-6s %7s %7s %7s" layer region tracks straps share]
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach {region x0 x1} $regions {
    set middle [expr {($x0 + $x1) / 2}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set total 0
    set covered 0
    foreach track $tracks {
      if {$vertical && ($track < $x0 || $track >= $x1)} {
        continue
      }
      if {!$vertical && ($track < [$core yMin] || $track > [$core yMax])} {
        continue
      }
      incr total
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$vertical} {
          set hit [expr {$track > $sx0 - $reach && $track < $sx1 + $reach
                         && $sy1 - $sy0 > ([$core yMax] - [$core yMin]) / 2}]
        } else {
          set hit [expr {$track > $sy0 - $reach && $track < $sy1 + $reach
                         && $sx0 <= $middle && $sx1 >= $middle}]
        }
        if {$hit} {
          incr covered
          break
        }
      }
    }
    puts $report [format "%-6s %-6s %7d %7d %6.1f%%" $layer_name $region $total $covered \
      [expr {100.0 * $covered / $total}]]
  }
}

close $report
set channel [open $report_file r]
puts [read $channel]
close $channel
