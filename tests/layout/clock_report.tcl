# Clock tree, port registers, macro offsets, slack and cell count at one corner
# Usage: LAYOUT_DB=FILE LAYOUT_CORNER=slow|fast LAYOUT_REPORT=FILE LAYOUT_SINKS=FILE [SPEF=FILE]
#        [LAYOUT_EXTRACTED=FILE] PLATFORM_DIR=DIR openroad -exit tests/layout/clock_report.tcl
#        (from the project root)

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
set started [clock seconds]

# Libraries of the corner
# The macros have a typical view only; it serves both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get $corner_tags $corner]
# The releases that the platform names (the kit also ships a later SIMPLE
# RVT view at FF)
foreach vt {LVT SLVT RVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_{211120,220122,220123}.lib*]]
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

# Utilization and cell classes
# Fill and decap cells are CORE_SPACER in the kit's LEF. Instances are
# classed by the names that each tool gives them, first match wins. The
# two tie cells of synthesis are split per load by the tie repair, which
# keeps the load's name, so they stay with the logic.
set cell_classes {
  taps         master {TAPCELL*}
  hold         name   {hold*}
  clock_tree   name   {clkbuf_* clkload* clkbal_* delaybuf_*}
  port_buffers name   {input* output*}
  repair       name   {rebuffer* split* place* wire* load_slew* clone* max_length* max_cap* max_fanout* fanout*}
  logic        name   {_*_ *$_* *.u_icg}
}
set class_labels {
  logic        "logic (synthesized, scan flops included)"
  clock_tree   "clock tree"
  hold         "hold buffers"
  port_buffers "port buffers"
  repair       "other repair"
  taps         "taps"
  other        "other"
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create]
dict for {class label} $class_labels {
  dict set counts $class 0
}
set pattern_counts [dict create]
set unclassed {}
set macro_count 0
set fill_count 0
set logic_masters [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    incr macro_count
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    incr fill_count
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    dict set logic_masters [$master getName] 1
  }
  set name [$instance getName]
  set found other
  foreach {class field patterns} $cell_classes {
    set subject [expr {$field eq "master" ? [$master getName] : $name}]
    foreach pattern $patterns {
      if {[string match $pattern $subject]} {
        set found $class
        dict incr pattern_counts $class,$pattern
        break
      }
    }
    if {$found ne "other"} {
      break
    }
  }
  dict incr counts $found
  if {$found eq "other" && [llength $unclassed] < 5} {
    lappend unclassed "$name ([$master getName])"
  }
}
set without_liberty {}
foreach name [dict keys $logic_masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend without_liberty $name
  }
}
if {[llength $without_liberty] > 0} {
  stop "no $tag Liberty view for [join [lrange [lsort -unique $without_liberty] 0 9] {, }]"
}

# Constraints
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

# Parasitics
# A routed database is timed only with extracted parasitics, either the
# SPEF given or an extraction of its own with the kit's rules (one rule
# set serves both corners). Global-route estimates misstate a routed tree.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read SPEF '$spef': $message"
  }
  set parasitics "SPEF [file normalize $spef]"
} elseif {$routed} {
  if {![info exists ::env(LAYOUT_EXTRACTED)] || $::env(LAYOUT_EXTRACTED) eq ""} {
    stop "$database is routed and no SPEF is given, so LAYOUT_EXTRACTED must name the SPEF to extract"
  }
  set extracted $::env(LAYOUT_EXTRACTED)
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
  } message]} {
    stop "extraction of $database failed: $message"
  }
  set parasitics "own extraction of the routed database with rcx_patterns.rules, [file normalize $extracted]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, clock nets at M5 (the database is not routed)"
}

proc loads_of {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Every loaded net must carry parasitics from the SPEF or the extraction.
# Unloaded outputs (the tree's dummy loads, spare flop outputs) need none.
if {$spef ne "" || $routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      stop "unexpected line in the parasitic annotation report: $line"
    }
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      stop "unannotated driver '$name' is not a pin of the design"
    }
    if {[llength [loads_of $driver]] > 0} {
      lappend bare $name
    }
  }
  # Timing without the wires of most nets would mean nothing, so stop here.
  if {[llength $bare] > 0} {
    puts "clock-report: FAIL $corner [llength $bare] loaded nets have no parasitics from $parasitics\
(first [lindex $bare 0])"
    exit 1
  }
}

set failures {}

# Sinks and their arrival
# The arrival of a sink is taken midway between the early and the late
# latency of its active clock edge, as the port budgets count it. Clock
# gates drive a clock of their own, so they are no sinks.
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

proc latencies {pin edge} {
  set found [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $delay
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $delay [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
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

# sinks: pin -> {kind clock early late arrival}; sink_of: instance -> pin
set sinks [dict create]
set sink_of [dict create]
set gates 0
set unclocked 0
foreach {kind pin} $candidates {
  set edge [sink_edge $pin]
  if {$edge eq ""} {
    incr gates
    continue
  }
  set found [latencies $pin $edge]
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  # A pin with two clocks keeps the first; functional mode has none.
  set clock [lindex [dict keys $found] 0]
  set early [dict get $found $clock min]
  set late [dict get $found $clock max]
  dict set sinks $pin [list $kind $clock $early $late [expr {($early + $late) / 2.0}]]
  dict set sink_of [$pin instance] $pin
}

# Tree groups
# Each sink belongs to the root gate above it (u_gate_NAME.u_icg), or is
# ungated. Gates inferred by synthesis below a root gate stay in its
# group; one that hangs straight off a clock root forms a group of its own.
set group_of [dict create]
set gate_of [dict create]
set root_gates 0
set other_loads 0
foreach clock $clocks {
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue [list $source ungated]
  }
  set visited [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] driver group
    foreach load [loads_of $driver] {
      if {[dict exists $visited $load]} {
        continue
      }
      dict set visited $load 1
      if {[dict exists $sinks $load]} {
        dict set group_of $load $group
        continue
      }
      if {[$load is_top_level_port]} {
        incr other_loads
        continue
      }
      set instance [$load instance]
      set cell [$instance liberty_cell]
      set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        foreach output $outputs {
          lappend queue [list $output $group]
        }
        continue
      }
      set clock_outputs {}
      foreach output $outputs {
        if {[sta::is_clock $output]} {
          lappend clock_outputs $output
        }
      }
      if {[llength $clock_outputs] == 0 || ![sta::is_clock $load]} {
        incr other_loads
        continue
      }
      dict set gate_of $instance $load
      set child $group
      if {[regexp {^(u_gate_\w+)\.u_icg$} [get_full_name $instance] -> root]} {
        incr root_gates
        set child $root
      } elseif {$group eq "ungated"} {
        set child "inferred gates off the root"
      }
      foreach output $clock_outputs {
        lappend queue [list $output $child]
      }
    }
  }
}

# Port registers
# The first register behind each data input and the last in front of each
# output, found through the timing graph. Clock, reset and scan ports are
# left out; test controls are constant in functional mode.
set skipped_ports {rst_n csr_rst_n scan_en test_mode scan_in* scan_out*}
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
proc skipped {port} {
  foreach pattern $::skipped_ports {
    if {[string match $pattern [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}

set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins $pin 1
}
# port_registers and port_gates: clock pin -> first port
set port_registers [dict create]
set port_gates [dict create]
set macro_port_pins {}
foreach port [all_inputs] {
  if {[skipped $port]} {
    continue
  }
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    set instance [$endpoint instance]
    if {[dict exists $gate_of $instance] && ![dict exists $port_gates [dict get $gate_of $instance]]} {
      dict set port_gates [dict get $gate_of $instance] [get_full_name $port]
    }
    if {![dict exists $data_pins $endpoint]} {
      continue
    }
    if {![dict exists $sink_of $instance]} {
      continue
    }
    set pin [dict get $sink_of $instance]
    if {[lindex [dict get $sinks $pin] 0] eq "macros"} {
      lappend macro_port_pins [get_full_name $endpoint]
    } elseif {![dict exists $port_registers $pin]} {
      dict set port_registers $pin [get_full_name $port]
    }
  }
}
foreach port [all_outputs] {
  if {[skipped $port]} {
    continue
  }
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {![dict exists $sinks $start]} {
      continue
    }
    if {[lindex [dict get $sinks $start] 0] eq "macros"} {
      lappend macro_port_pins [get_full_name $start]
    } elseif {![dict exists $port_registers $start]} {
      dict set port_registers $start [get_full_name $port]
    }
  }
}

# Macro drivers
# The registers that launch into the data, address and control inputs of
# each macro, on the macro's own clock.
set macro_rows {}
dict for {pin values} $sinks {
  lassign $values kind clock early late arrival
  if {$kind ne "macros"} {
    continue
  }
  set instance [$pin instance]
  set inputs {}
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {![sta::is_clock $input]} {
      lappend inputs $input
    }
  }
  set drivers {}
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[dict exists $sinks $start] && [lindex [dict get $sinks $start] 0] eq "registers"
          && [lindex [dict get $sinks $start] 1] eq $clock} {
        lappend drivers [lindex [dict get $sinks $start] 4]
      }
    }
  }
  lappend macro_rows [list [get_full_name $instance] $clock $arrival $drivers]
}

# Slack
# Functional constraints at this corner, in ps.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_failing [sta::endpoint_violation_count max]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_failing [sta::endpoint_violation_count min]

# Sinks file
set sinks_file [open $::env(LAYOUT_SINKS) w]
puts $sinks_file "clock\tkind\tgroup\tpin\tearly_ps\tlate_ps\tarrival_ps\tport"
dict for {pin values} $sinks {
  lassign $values kind clock early late arrival
  set group [expr {[dict exists $group_of $pin] ? [dict get $group_of $pin] : "-"}]
  set port [expr {[dict exists $port_registers $pin] ? [dict get $port_registers $pin] : "-"}]
  puts $sinks_file [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $clock $kind $group [get_full_name $pin] \
    $early $late $arrival $port]
}
close $sinks_file

# Report
proc spread {label values} {
  if {[llength $values] == 0} {
    return [format "%-10s %-30s %7d %9s %9s %9s %9s" {*}$label 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-10s %-30s %7d %9.1f %9.1f %9.1f %9.1f" {*}$label [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set arrivals [dict create]
dict for {pin values} $sinks {
  lassign $values kind clock early late arrival
  set group [expr {[dict exists $group_of $pin] ? [dict get $group_of $pin] : "off the tree"}]
  dict lappend arrivals $clock,$kind $arrival
  dict lappend arrivals $clock,$kind,$group $arrival
}
proc arrivals_of {key} {
  return [expr {[dict exists $::arrivals $key] ? [dict get $::arrivals $key] : {}}]
}

set cells [dict get $areas cells]
set taps [dict get $areas taps]
set macros [dict get $areas macros]
set lines {}
lappend lines "database: [file normalize $database]"
lappend lines "corner: $corner ($tag), functional constraints, propagated clocks, OCV derates of the constraints"
lappend lines "parasitics: $parasitics"
lappend lines "arrival: midway between the early and the late latency of the active clock edge, in ps"
lappend lines ""
lappend lines "Utilization over the core area of [format %.1f $core_area] um2:"
lappend lines [format "  standard cells without fill, decap and taps, plus macros  %5.1f%%  (%.1f + %.1f um2)" \
  [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros]
lappend lines [format "  the same with taps                                       %5.1f%%  (%.1f um2 of taps)" \
  [expr {100.0 * ($cells + $macros + $taps) / $core_area}] $taps]
lappend lines ""

# Spread over every sink
lappend lines "Arrival at every register and macro clock pin:"
lappend lines [format "%-10s %-30s %7s %9s %9s %9s %9s" clock sinks count min mean max spread]
foreach clock $clocks {
  set registers [arrivals_of $clock,registers]
  set macro_pins [arrivals_of $clock,macros]
  lappend lines [spread [list $clock registers] $registers]
  lappend lines [spread [list $clock macros] $macro_pins]
  lappend lines [spread [list $clock all] [concat $registers $macro_pins]]
  if {[llength $registers] + [llength $macro_pins] == 0} {
    lappend failures "no sinks on $clock"
  }
}
lappend lines ""
lappend lines "Clock nets drive $tree_cells buffer and inverter inputs and [dict size $gate_of] clock gates\
($root_gates of them root gates). Not counted as sinks: $gates register clock pins that drive a clock\
and $unclocked that no clock reaches."
lappend lines ""

# Spread by tree group
lappend lines "Arrival by tree group (registers below each root gate, ungated registers, macros):"
lappend lines [format "%-10s %-30s %7s %9s %9s %9s %9s" clock group count min mean max spread]
foreach clock $clocks {
  set groups {}
  foreach key [dict keys $arrivals $clock,*,*] {
    lappend groups [lindex [split $key ,] 2]
  }
  set groups [lsort -unique $groups]
  set ordered [concat [lsearch -all -inline -exact $groups ungated] [lsearch -all -inline -glob $groups u_gate_*] \
    [lsearch -all -inline -not -regexp $groups {^(ungated|u_gate_.*)$}]]
  foreach group $ordered {
    set registers [arrivals_of $clock,registers,$group]
    if {[llength $registers] > 0} {
      lappend lines [spread [list $clock "$group"] $registers]
    }
  }
  foreach group $ordered {
    set macro_pins [arrivals_of $clock,macros,$group]
    if {[llength $macro_pins] > 0} {
      lappend lines [spread [list $clock "macros $group"] $macro_pins]
    }
  }
}
if {$other_loads > 0} {
  lappend lines "Clock nets also reach $other_loads pins that are neither sinks, buffers nor gates."
}
lappend lines ""

# Port register window
lappend lines "Port registers against the mean arrival of their clock's registers (macros excluded);\
the window is 5% of the period or 30 ps, whichever is larger:"
lappend lines [format "%-10s %9s %9s %9s %10s %9s %8s" clock period_ns mean window registers worst outside]
set worst_lines {}
foreach clock $clocks {
  set registers [arrivals_of $clock,registers]
  set period [expr {[[sta::find_clock $clock] period] * 1e9}]
  set window [expr {max(0.05 * $period * 1e3, 30.0)}]
  set reference [expr {[llength $registers] > 0 ? [mean $registers] : 0.0}]
  set ranked {}
  dict for {pin port} $port_registers {
    lassign [dict get $sinks $pin] kind sink_clock early late arrival
    if {$sink_clock eq $clock} {
      set offset [expr {$arrival - $reference}]
      lappend ranked [list [expr {abs($offset)}] $offset [get_full_name $pin] $port $arrival]
    }
  }
  if {[llength $ranked] == 0} {
    lappend lines [format "%-10s %9.3f %9.1f %9.1f %10d %9s %8s" $clock $period $reference $window 0 - -]
    lappend failures "no port registers found on $clock"
    continue
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -index 2 $ranked]]
  set outside 0
  foreach entry $ranked {
    if {[lindex $entry 0] > $window} {
      incr outside
    }
  }
  lassign [lindex $ranked 0] distance offset pin
  lappend lines [format "%-10s %9.3f %9.1f %9.1f %10d %+9.1f %8d" $clock $period $reference $window \
    [llength $ranked] $offset $outside]
  if {$outside > 0} {
    lappend failures [format "%d %s port registers outside the %.1f ps window (worst %s at %+.1f ps)" \
      $outside $clock $window $pin $offset]
  }
  lappend worst_lines "" "Worst $clock port registers:"
  lappend worst_lines [format "  %8s %9s  %-60s %s" offset arrival "clock pin" port]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry distance offset pin port arrival
    lappend worst_lines [format "  %+8.1f %9.1f  %-60s %s" $offset $arrival $pin $port]
  }
}
lappend lines {*}$worst_lines
if {[llength $macro_port_pins] > 0} {
  lappend lines "" "[llength $macro_port_pins] macro pins sit on port paths and are not judged against the window\
(first [lindex $macro_port_pins 0])."
}

# A clock gate whose enable comes from a port is no register, so it is
# shown beside the window rather than judged.
if {[dict size $port_gates] > 0} {
  lappend lines "" "Clock gates with an enable from a data input, not judged against the window:"
  lappend lines [format "  %8s %9s  %-60s %s" offset arrival "clock pin" port]
  set ranked {}
  dict for {pin port} $port_gates {
    set found [latencies $pin rise]
    foreach clock [dict keys $found] {
      set registers [arrivals_of $clock,registers]
      if {[llength $registers] == 0} {
        continue
      }
      set arrival [expr {([dict get $found $clock min] + [dict get $found $clock max]) / 2.0}]
      set offset [expr {$arrival - [mean $registers]}]
      lappend ranked [list [expr {abs($offset)}] $offset [get_full_name $pin] $port $arrival]
    }
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -index 2 $ranked]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry distance offset pin port arrival
    lappend lines [format "  %+8.1f %9.1f  %-60s %s" $offset $arrival $pin $port]
  }
  if {[llength $ranked] > 10} {
    lappend lines "  and [expr {[llength $ranked] - 10}] more"
  }
}
lappend lines ""

# Macro offsets
lappend lines "Macro clock pins against the mean of the registers that drive their inputs\
(negative is ahead; the plan puts the macros about 40 ps ahead at SS):"
lappend lines [format "  %-44s %-8s %9s %8s %9s %8s" macro clock arrival drivers "drv mean" offset]
foreach row [lsort -index 0 $macro_rows] {
  lassign $row instance clock arrival drivers
  if {[llength $drivers] == 0} {
    lappend lines [format "  %-44s %-8s %9.1f %8d %9s %8s" $instance $clock $arrival 0 - -]
    lappend failures "no registers drive the inputs of $instance"
    continue
  }
  set driver_mean [mean $drivers]
  lappend lines [format "  %-44s %-8s %9.1f %8d %9.1f %+8.1f" $instance $clock $arrival [llength $drivers] \
    $driver_mean [expr {$arrival - $driver_mean}]]
}
lappend lines ""

# Slack
lappend lines "Slack at $tag, functional constraints:"
lappend lines [format "  setup  worst %8.1f ps, %6d endpoints failing" $setup_slack $setup_failing]
lappend lines [format "  hold   worst %8.1f ps, %6d endpoints failing" $hold_slack $hold_failing]
lappend lines ""

# Placed cells
set standard_cells [tcl::mathop::+ {*}[dict values $counts]]
set planned 48000
lappend lines "Placed standard cells against the $planned planned (fill and decap excluded):"
lappend lines [format "  %-42s %7s  %s" class cells "by name"]
dict for {class label} $class_labels {
  set count [dict get $counts $class]
  if {$class eq "other" && $count == 0} {
    continue
  }
  set detail {}
  foreach {name field patterns} $cell_classes {
    if {$name ne $class} {
      continue
    }
    foreach pattern $patterns {
      if {[dict exists $pattern_counts $class,$pattern]} {
        lappend detail "$pattern [dict get $pattern_counts $class,$pattern]"
      }
    }
  }
  if {$class eq "other"} {
    set detail [list "e.g. [join $unclassed {, }]"]
  }
  lappend lines [format "  %-42s %7d  %s" $label $count [join $detail {, }]]
}
set without_taps [expr {$standard_cells - [dict get $counts taps]}]
lappend lines [format "  %-42s %7d" total $standard_cells]
lappend lines [format "  without taps %d, which is %.0f%% of the %d planned" \
  $without_taps [expr {100.0 * $without_taps / $planned}] $planned]
lappend lines "  not counted: $macro_count macros and $fill_count fill and decap cells"
lappend lines ""

lappend lines "run time: [expr {[clock seconds] - $started}] s"
if {[llength $failures] > 0} {
  lappend lines "clock-report: FAIL $corner [join $failures {; }]"
} else {
  lappend lines "clock-report: PASS $corner"
}

set text [join $lines \n]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel $text
close $channel
puts $text
exit [expr {[llength $failures] > 0}]
