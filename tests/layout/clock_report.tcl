# Utilization, clock insertion delay and skew at one corner
# Usage: LAYOUT_DB=FILE LAYOUT_CORNER=slow|fast LAYOUT_REPORT=FILE LAYOUT_SINKS=FILE [SPEF=FILE]
#        PLATFORM_DIR=DIR openroad -exit tests/layout/clock_report.tcl (from the project root)

proc stop {message} {
  puts "clock-report: ERROR $message"
  exit 2
}

foreach name {LAYOUT_DB LAYOUT_CORNER LAYOUT_REPORT LAYOUT_SINKS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(LAYOUT_DB)
set corner $::env(LAYOUT_CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![file isfile $database] || ![file readable $database]} {
  stop "cannot read database '$database'"
}
if {$spef ne "" && (![file isfile $spef] || ![file readable $spef])} {
  stop "cannot read SPEF '$spef'"
}
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "unknown corner '$corner', not slow or fast"
}

# Libraries of the corner
# The macros have a typical view only; it serves both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get $corner_tags $corner]
foreach vt {LVT SLVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*]]
  if {[llength $libs] != 5} {
    stop "expected 5 $vt $tag libraries in $lib_dir, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

if {[catch {read_db $database} message]} {
  stop "cannot read database '$database': $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}

# Utilization
# Fill and decap cells are CORE_SPACER in the kit's LEF.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set logic_masters [dict create]
set without_liberty {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    dict set logic_masters [$master getName] 1
  }
}
foreach name [dict keys $logic_masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend without_liberty $name
  }
}
if {[llength $without_liberty] > 0} {
  stop "no $tag Liberty view for [join [lrange [lsort -unique $without_liberty] 0 9] {, }]"
}

# Constraints and parasitics
# Port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is marked as built.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/rem_func.sdc
set_propagated_clock [all_clocks]
set clocks {clk csr_clk}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the functional constraints define no clock $clock"
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file normalize $spef]"
} elseif {$routed} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
  estimate_parasitics -global_routing
  set parasitics "global-route estimates (no SPEF given)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, clock nets at M5"
}

# Clock tree present
# A database before the tree has no buffer or inverter on a clock net.
set tree_cells 0
foreach instance [get_cells *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      incr tree_cells
    }
  }
}
if {$tree_cells == 0} {
  puts "clock-report: FAIL no clock tree built in $database (no buffer or inverter on a clock net)"
  exit 1
}

# Sinks and their insertion delay
# The insertion delay of a sink is the latest arrival of its active clock
# edge less the time of that edge at the clock source. Clock gates drive a
# clock of their own, so they are no sinks.
sta::worst_slack_cmd max

proc sink_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

proc insertion_delays {pin edge} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {![dict exists $found $clock] || $delay > [dict get $found $clock]} {
      dict set found $clock $delay
    }
  }
  $paths finish
  return $found
}

set macro_masters {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macro_masters [[$instance getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

set candidates {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    lappend candidates registers $pin
  }
}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend candidates macros $pin
    }
  }
}

set delays [dict create]
set gates 0
set unclocked 0
set sinks_file [open $::env(LAYOUT_SINKS) w]
puts $sinks_file "clock\tkind\tpin\tinsertion_ps"
foreach {kind pin} $candidates {
  set edge [sink_edge $pin]
  if {$edge eq ""} {
    incr gates
    continue
  }
  set found [insertion_delays $pin $edge]
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  dict for {clock delay} $found {
    set picoseconds [expr {$delay * 1e12}]
    dict lappend delays $clock,$kind $picoseconds
    puts $sinks_file [format "%s\t%s\t%s\t%.1f" $clock $kind [get_full_name $pin] $picoseconds]
  }
}
close $sinks_file

# Report
proc row {label values} {
  if {[llength $values] == 0} {
    return [format "%-10s %-10s %7d %9s %9s %9s %9s" {*}$label 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f" {*}$label [llength $values] $low $mean $high [expr {$high - $low}]]
}

set cells [dict get $areas cells]
set taps [dict get $areas taps]
set macros [dict get $areas macros]
set lines {}
lappend lines "database: [file normalize $database]"
lappend lines "corner: $corner ($tag), propagated clocks, OCV derates of the functional constraints"
lappend lines "parasitics: $parasitics"
lappend lines ""
lappend lines "Utilization over the core area of [format %.1f $core_area] um2:"
lappend lines [format "  standard cells without fill, decap and taps, plus macros  %5.1f%%  (%.1f + %.1f um2)" \
  [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros]
lappend lines [format "  the same with taps                                       %5.1f%%  (%.1f um2 of taps)" \
  [expr {100.0 * ($cells + $macros + $taps) / $core_area}] $taps]
lappend lines ""
lappend lines "Insertion delay in ps, latest arrival of the active edge at every register and macro clock pin:"
lappend lines [format "%-10s %-10s %7s %9s %9s %9s %9s" clock sinks count min mean max skew]
set failures {}
foreach clock $clocks {
  set registers [expr {[dict exists $delays $clock,registers] ? [dict get $delays $clock,registers] : {}}]
  set macro_pins [expr {[dict exists $delays $clock,macros] ? [dict get $delays $clock,macros] : {}}]
  lappend lines [row [list $clock registers] $registers]
  lappend lines [row [list $clock macros] $macro_pins]
  lappend lines [row [list $clock all] [concat $registers $macro_pins]]
  if {[llength $registers] + [llength $macro_pins] == 0} {
    lappend failures "no sinks on $clock"
  }
}
lappend lines ""
lappend lines "Clock nets drive $tree_cells buffer and inverter inputs. Not counted as sinks:\
$gates clock gate pins and $unclocked register clock pins that no clock reaches."
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "clock-report: FAIL $corner [join $failures {, }]"
} else {
  lappend lines "clock-report: PASS $corner"
}

set text [join $lines \n]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel $text
close $channel
puts $text
exit [expr {[llength $failures] > 0}]
