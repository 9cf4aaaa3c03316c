# Port slacks and clock latency at one corner, of the block or of its timing model
# Usage: PORT_TIMING_SIDE=block|model PORT_TIMING_CORNER=slow|fast PORT_TIMING_DIR=DIR
#        VIEWS_DIR=DIR PLATFORM_DIR=DIR [VIEWS_DATABASE=FILE]
#        openroad -exit tests/views/port_timing.tcl (block) or sta -exit ... (model), from the project root

proc stop {message} {
  puts "model-check: ERROR $message"
  exit 2
}

foreach name {PORT_TIMING_SIDE PORT_TIMING_CORNER PORT_TIMING_DIR VIEWS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set side $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set out_dir $::env(PORT_TIMING_DIR)
set views $::env(VIEWS_DIR)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "unknown corner '$corner', not slow or fast"
}
if {$side ni {block model}} {
  stop "unknown side '$side', not block or model"
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "cannot read $what '$path'"
  }
  return $path
}

proc corner_libraries {pattern count} {
  set libs [lsort [glob -nocomplain $::lib_dir/$pattern]]
  if {[llength $libs] != $count} {
    stop "expected $count libraries $pattern in $::lib_dir, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Clocks whose port budgets count from a reference register
set reference_names {clk core_reference csr_clk csr_reference}

if {$side eq "block"} {
  # Block: the routed database, its SPEF and the functional constraints,
  # as sign-off reads them at this corner
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # The releases that the platform names (the kit also ships a later
  # SIMPLE RVT view at FF)
  foreach vt {LVT SLVT RVT} {
    corner_libraries "asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_{211120,220122,220123}.lib*" 5
  }
  corner_libraries fakeram_256x128.lib 1
  corner_libraries fakeram7_128x64.lib 1
  if {![info exists ::env(VIEWS_DATABASE)]} {
    stop "VIEWS_DATABASE is not set"
  }
  if {[catch {read_db [need_file $::env(VIEWS_DATABASE) database]} message]} {
    stop "cannot read database '$::env(VIEWS_DATABASE)': $message"
  }
  read_spef [need_file $views/rem_top_$corner.spef SPEF]
  set ::clock_tree_built 1
  read_sdc constraints/rem_func.sdc
} else {
  # Model: rem_top as a black box from its Liberty view in a wrapper
  # with the same ports, under the same constraints
  set block_file [need_file $out_dir/block_$corner.tsv "block figures"]
  set references {}
  set channel [open $block_file r]
  foreach line [split [read $channel] \n] {
    if {[lindex [split $line \t] 0] eq "reference"} {
      lassign [split $line \t] kind clock pin early late
      dict set references $clock [list $early $late]
    }
  }
  close $channel
  foreach {clock variable} $reference_names {
    if {![dict exists $references $clock]} {
      stop "$block_file gives no reference arrival of $clock"
    }
  }

  corner_libraries "asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*.lib*" 1
  corner_libraries fakeram_256x128.lib 1
  corner_libraries fakeram7_128x64.lib 1
  # Late model for setup, early model for hold
  read_liberty -max [need_file $views/rem_top_func_$corner.lib "timing model"]
  read_liberty -min [need_file $views/rem_top_func_${corner}_min.lib "early timing model"]

  set ports {}
  set channel [open [need_file $views/rem_top.v netlist] r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    stop "no port declarations in $views/rem_top.v"
  }
  set wrapper $out_dir/rem_model_wrapper.v
  set channel [open $wrapper w]
  set names [lmap port $ports {lindex $port 2}]
  puts $channel "module rem_model_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  rem_top u_rem ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design rem_model_wrapper

  # Port budgets
  # The functional constraints give each budget from the register nearest
  # the mean clock arrival, which the wrapper lacks. Every delay of a clock
  # therefore counts from the clock edge at its port and is moved by that
  # register's arrival in the block, early for minimum and late for maximum
  # delays, as the block's checks use them.
  rename set_input_delay model_set_input_delay
  rename set_output_delay model_set_output_delay
  proc budget_delay {command direction args} {
    set clock ""
    set sides {}
    set rest {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [lindex $args [incr index]] }
        -max - -min { lappend sides $word }
        default { lappend rest $word }
      }
    }
    if {$clock eq "" || [llength $rest] < 2} {
      stop "$command $args: no clock, value or ports"
    }
    if {$sides eq {}} {
      set sides {-max -min}
    }
    set value [lindex $rest end-1]
    set objects [lindex $rest end]
    set flags [lrange $rest 0 end-2]
    lassign [dict get $::references $clock] early late
    foreach side $sides {
      set arrival [expr {$side eq "-min" ? $early : $late}]
      set shifted [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      $command -clock $clock $side {*}$flags $shifted $objects
    }
  }
  proc set_input_delay {args} {
    budget_delay model_set_input_delay input {*}$args
  }
  proc set_output_delay {args} {
    budget_delay model_set_output_delay output {*}$args
  }
  read_sdc constraints/rem_func.sdc
  rename set_input_delay {}
  rename set_output_delay {}
  rename model_set_input_delay set_input_delay
  rename model_set_output_delay set_output_delay

  # The model's arcs hold for a propagated clock at its pins. With an
  # ideal clock the timer takes the internal tree delay off every check.
  set_propagated_clock [all_clocks]
}

# Figures
# Times in ps, INF where nothing is constrained.
proc figure {value} {
  if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.2f $value]
}

set report [open $out_dir/${side}_$corner.tsv w]
puts $report "# $side at $corner ($tag)"

# Reference registers
# Their arrivals count from the clock edge at the port, as the port
# budgets do.
if {$side eq "block"} {
  foreach {clock variable} $reference_names {
    set reference [set ::$variable]
    set pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
    if {$pin eq ""} {
      stop "the constraints give $clock no reference pin: $reference"
    }
    puts $report [join [list reference $clock [get_full_name $pin] \
      [figure [get_property $pin arrival_min_rise]] [figure [get_property $pin arrival_max_rise]]] \t]
  }
}

# Port paths at macros
# A worst path that starts or ends at a macro rests on its typical view.
set estimated {}
if {$side eq "block"} {
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  foreach end [concat \
      [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max -group_path_count 100000] \
      [find_timing_paths -from $macros -to [all_outputs] -path_delay min_max -group_path_count 100000]] {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      dict set estimated [get_full_name $point] 1
    }
  }
}

# Port slacks
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in {clk csr_clk}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set estimate [dict exists $estimated $name]
  puts $report [join [list slack $name $direction \
    [figure [get_property $port slack_max]] [figure [get_property $port slack_min]] $estimate] \t]
}

# Clock latency
# Both sides are nominal and count from the clock edge at the source,
# through the constraints' driver on the clock port. write_timing_model
# writes its tree paths without derates, and a top balances its own tree
# to them as they stand, so derates are taken off after the slacks. The
# tree paths start from an ideal edge at the model's pin and hold the
# wire to the first buffer, which the block lumps into the driver's
# delay. The model's figure is therefore its pin arrival in the wrapper
# plus the tree path, not the tree path alone.
unset_timing_derate
foreach clock {clk csr_clk} {
  if {$side eq "block"} {
    # Registers and macros, clock gates aside
    set groups [dict create registers {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if {[string match */ICG* $cell]} {
        continue
      }
      set group [expr {[string match */fakeram* $cell] ? "macros" : "registers"}]
      dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    dict for {group arrivals} $groups {
      if {[llength $arrivals] == 0} {
        continue
      }
      # Earliest early and latest late arrival, and the midway arrivals
      # (between early and late)
      set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
      set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
      set midways [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
      puts $report [join [list latency $clock $group [llength $arrivals] [figure $earliest] \
        [figure [tcl::mathfunc::min {*}$midways]] [figure [expr {[tcl::mathop::+ {*}$midways] / [llength $midways]}]] \
        [figure [tcl::mathfunc::max {*}$midways]] [figure $latest]] \t]
    }
  } else {
    # Tree paths of the model's clock pin
    set channel [open $views/rem_top_func_$corner.lib r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      stop "no pin $clock in rem_top_func_$corner.lib"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tree {}
    foreach bound {min max} {
      set pattern {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
      if {![regexp [string map [list BOUND $bound] $pattern] $body -> value]} {
        stop "no ${bound}_clock_tree_path rise on pin $clock in rem_top_func_$corner.lib"
      }
      lappend tree [figure $value]
    }
    set pin [get_pins u_rem/$clock]
    lassign $tree tree_min tree_max
    puts $report [join [list tree $clock [figure [expr {[get_property $pin arrival_min_rise] + $tree_min}]] \
      [figure [expr {[get_property $pin arrival_max_rise] + $tree_max}]]] \t]
  }
}

close $report
puts "model-check: $side at $corner written to $out_dir/${side}_$corner.tsv"
