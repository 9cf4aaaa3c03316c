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
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*]] {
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

# Rewrite of the check values, pin by pin
set channel [open $model r]
set lines [split [read $channel] \n]
close $channel
set pin ""
set clock ""
set check ""
set edge ""
set raised 0
set rewritten {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
  }
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  if {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + [derate_cost $pin $clock $check $edge]}]]$tail"
    set edge ""
    incr raised
  }
  lappend rewritten $line
}
if {$raised == 0} {
  error "no setup or hold values found in $model"
}
set channel [open $model w]
puts -nonewline $channel [join $rewritten \n]
close $channel
puts "views: derates added to $raised setup and hold values of $model"
