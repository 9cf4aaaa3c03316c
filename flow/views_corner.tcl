# Parasitics and timing model of one corner

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Liberty of this corner only
# With several corners loaded, write_timing_model gives the fast model the
# slow clock-to-output, which hides hold misses at the top.
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
# The releases that the platform names (the kit also ships a later SIMPLE
# RVT view at FF)
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(VIEWS_DATABASE)

# Parasitics
# ASAP7 ships a single extraction rule set, so the slow and the fast SPEF
# come from the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rem_top_$corner.spef
read_spef $views/rem_top_$corner.spef

# Timing model
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/flow/views_model.sdc
set model $views/rem_top_func_$corner.lib
write_timing_model -library_name rem_top_func_$corner -cell_name rem_top $model

# OCV on the setup and hold arcs
# write_timing_model leaves every derate out, and a top derates only the
# model's clock-to-output arcs, never its setup and hold values. Each
# input's setup and hold values are therefore raised by what the derates
# cost its worst path here: its slack without derates less its slack
# with them, less the change in the arrival of the reference register
# that its budget counts from. That is up to 45 ps at the slow corner.
proc reference_arrivals {} {
  set arrivals {}
  foreach {clock variable} {clk core_reference csr_clk csr_reference} {
    set reference [set ::$variable]
    set pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
    dict set arrivals $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    dict set slacks [get_full_name $port] [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      get_property $port $property
    }]
  }
  return $slacks
}

set derated_references [reference_arrivals]
set derated_slacks [input_slacks]
unset_timing_derate
set nominal_references [reference_arrivals]
set nominal_slacks [input_slacks]

proc derate_cost {port clock check edge} {
  set index [expr {($check eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
  set derated [lindex [dict get $::derated_slacks $port] $index]
  set nominal [lindex [dict get $::nominal_slacks $port] $index]
  if {abs($derated) > 1e20 || abs($nominal) > 1e20} {
    return 0.0
  }
  lassign [dict get $::derated_references $clock] derated_early derated_late
  lassign [dict get $::nominal_references $clock] nominal_early nominal_late
  if {$check eq "hold"} {
    return [expr {$nominal - $derated - ($nominal_early - $derated_early)}]
  }
  return [expr {$nominal - $derated - ($derated_late - $nominal_late)}]
}

# Early model
# write_timing_model gives each output one clock-to-output arc, from its
# latest path, so a top would time hold at the output on the latest path
# too (up to 48 ps optimistic at the slow corner). A second model, for
# read_liberty -min, is the same cell with each clock-to-output delay
# less the nominal spread between the output's latest and earliest path,
# by edge. Liberty gives one arc no second table for early paths, and
# OpenSTA keeps the first of two equal arcs. The load slope stays that of
# the latest path: both end in the same port buffer.
proc output_arrival {port delay edge} {
  set paths [find_timing_paths -path_delay $delay -${edge}_to $port]
  if {[llength $paths] != 1} {
    error "no $delay $edge path to [get_full_name $port]"
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set early_shifts {}
foreach port [all_outputs] {
  set shifts {}
  foreach edge {rise fall} {
    dict set shifts $edge [expr {[output_arrival $port min $edge] - [output_arrival $port max $edge]}]
  }
  dict set early_shifts [get_full_name $port] $shifts
}

# Reset inputs
# rst_n and csr_rst_n are timed with set_max_delay -ignore_clock_latency
# to their synchronizers, so the block's check leaves out the capture
# tree, which the model's setup value takes off (about 550 ps at the slow
# corner). Their values are raised by that tree again.
set reset_latency {}
foreach name {rst_n csr_rst_n} {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  if {[llength $paths] != 1} {
    error "no max path from $name"
  }
  set clock_pin [get_property [lindex $paths 0] endpoint_clock_pin]
  dict set reset_latency $name [get_property $clock_pin arrival_min_rise]
}

# Rewrite of the check values, and the early model, pin by pin
set channel [open $model r]
set lines [split [read $channel] \n]
close $channel
set pin ""
set clock ""
set check ""
set edge ""
set table ""
set raised 0
set reset_values 0
set headers 0
set shifted {}
set late {}
set early {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    set check [expr {$type eq "rising_edge" ? "output" : $check}]
  }
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$check in {setup hold} && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set value [expr {$value + [derate_cost $pin $clock $check $edge]}]
    if {$check eq "setup" && [dict exists $reset_latency $pin]} {
      set value [expr {$value + [dict get $reset_latency $pin]}]
      incr reset_values
    }
    set line "$head[format %.5f $value]$tail"
    set edge ""
    incr raised
  }
  if {[regexp {^library \(rem_top_func_\w+\) \{$} $line]} {
    lappend late $line
    lappend early [string map [list _$corner _${corner}_min] $line]
    incr headers
    continue
  }
  lappend late $line
  if {$check eq "output" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]} {
    if {![dict exists $early_shifts $pin]} {
      error "clock-to-output arc at $pin, which is no output"
    }
    set shift [dict get $early_shifts $pin [string range $table 5 end]]
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail"
    dict set shifted $pin 1
    set table ""
  }
  lappend early $line
}
if {$raised == 0} {
  error "no setup or hold values found in $model"
}
if {$reset_values != [dict size $reset_latency]} {
  error "$reset_values reset setup values found in $model"
}
if {$headers != 1} {
  error "$headers library headers in $model"
}
if {[dict size $shifted] != [dict size $early_shifts]} {
  error "early arcs for [dict size $shifted] of [dict size $early_shifts] outputs in $model"
}
foreach {path text} [list $model $late $views/rem_top_func_${corner}_min.lib $early] {
  set channel [open $path w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
puts "views: derates added to $raised setup and hold values of $model"
puts "views: early clock-to-output delays of [dict size $shifted] outputs in rem_top_func_${corner}_min.lib"
