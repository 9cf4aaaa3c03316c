# Entry checks on a placed database with one SDC
# Usage: CHECK_DATABASE=FILE CHECK_SDC=FILE openroad -exit flow/check_flow.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
if {![file exists $database] || ![file exists $sdc]} {
  puts "check_flow: FAIL missing database '$database' or SDC '$sdc'"
  exit 1
}
source $::env(REM_ROOT)/flow/setup.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "check_flow: FAIL $message"
  incr failures
}

# Constraints that match nothing
# Each query that the SDC makes must find something unless it says
# -quiet, so a renamed port or cell stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $result
  }]
}
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}

# Unconstrained endpoints and the rest of check_setup
# OpenSTA passes no clock edge through an ICG whose test enable is held
# at 1, so in shift mode every gated register would read as unclocked.
# This check frees test_mode again in shift mode, so that those
# registers are clocked through their gates as sign-off times them.
set setup_checks {}
if {[string match *shift* [file tail $sdc]]} {
  unset_case_analysis [get_ports test_mode]
}
set report [file join $::env(REM_BUILD) logs check_setup_[file rootname [file tail $sdc]].txt]
if {![check_setup -verbose {*}$setup_checks > $report]} {
  set channel [open $report r]
  foreach line [lrange [split [read $channel] \n] 0 20] {
    puts "  $line"
  }
  close $channel
  fail "check_setup reports errors with $sdc (see $report)"
}

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$instance getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$instance getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $instance &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
set unconnected 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "[$instance getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 10} {
  fail "$unconnected supply pins unconnected in all"
}
# Before legalization the cells' own rails sit off the rows, so only the
# grid and the macros are checked then (CHECK_LEGAL=1 checks the cells).
set grid_options {}
if {![info exists ::env(CHECK_LEGAL)] || !$::env(CHECK_LEGAL)} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    fail "check_power_grid on $net_name: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: $failures failures with $sdc"
  exit 1
}
puts "check_flow: PASS with $sdc"
