#!/usr/bin/env tclsh
# Timing model against the block's own timing, port group by port group
# Usage: tclsh tests/views/model_check.tcl DIR CORNER... (block_CORNER.tsv and model_CORNER.tsv in DIR)

proc stop {message} {
  puts "model-check: ERROR $message"
  exit 2
}

if {$argc < 2} {
  stop "usage: model_check.tcl DIR CORNER..."
}
set directory [lindex $argv 0]
set corners [lrange $argv 1 end]

# Tolerance
# The model's checks are single values taken at ideal transitions and
# lumped loads, while the block sees the drivers of the constraints
# through its own wiring, which costs a few picoseconds. 5 ps is also
# less than the 8 ps of hold uncertainty, so a model within it moves no
# hold slack by more than the margin that every check keeps anyway.
set tolerance 5.0

# Port groups, by interface, matched without the bit index
# scan_en and test_mode are held at 0 by case analysis in functional
# mode, so no path starts at them.
set groups {
  {descriptor inputs}    {desc_data desc_valid}
  {descriptor ready}     {desc_ready}
  {layer stream inputs}  {sym*_data sym*_valid sym*_last}
  {layer stream ready}   {sym*_ready}
  {pilot inputs}         {pil_data pil_valid pil_last}
  {pilot ready}          {pil_ready}
  {transform inputs}     {tx*_tready tx_start}
  {transform outputs}    {tx*_tdata tx*_tvalid tx*_tlast tx*_tuser tx_pending}
  {register port inputs} {csr_req csr_we csr_addr csr_wdata}
  {register port outputs} {csr_ack csr_rdata csr_err}
  {scan inputs}          {scan_in}
  {scan outputs}         {scan_out}
  {resets}               {rst_n csr_rst_n}
  {test controls}        {scan_en test_mode}
}
set held [list {test controls}]

proc read_figures {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read '$path'"
  }
  set channel [open $path r]
  set figures [dict create]
  set line_number 0
  foreach line [split [read $channel] \n] {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    # Field count and the fields that hold figures, by kind of line
    set layout [dict create slack {6 {3 4}} reference {5 {3 4}} latency {9 {3 4 5 6 7 8}} tree {4 {2 3}}]
    if {![dict exists $layout $kind] || [llength $fields] != [lindex [dict get $layout $kind] 0]} {
      stop "$path line $line_number: unparsed line '$line'"
    }
    foreach index [lindex [dict get $layout $kind] 1] {
      set value [lindex $fields $index]
      if {![string is double -strict $value] && !($kind eq "slack" && $value eq "INF")} {
        stop "$path line $line_number: '$value' is not a figure"
      }
    }
    if {$kind eq "slack" && ([lindex $fields 2] ni {input output} || [lindex $fields 5] ni {0 1})} {
      stop "$path line $line_number: unparsed line '$line'"
    }
    switch -- $kind {
      slack { dict set figures slack [lindex $fields 1] [lrange $fields 2 end] }
      latency { dict set figures latency [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
      tree { dict set figures tree [lindex $fields 1] [lrange $fields 2 end] }
      default { dict set figures $kind [lindex $fields 1] [lrange $fields 2 end] }
    }
  }
  close $channel
  foreach kind {slack} {
    if {![dict exists $figures $kind]} {
      stop "$path holds no $kind lines"
    }
  }
  return $figures
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values INF]
  if {[llength $numbers] == 0} {
    return INF
  }
  return [tcl::mathfunc::min {*}$numbers]
}

proc show {value} {
  if {$value eq "INF" || $value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set misses 0
set rows {}
foreach corner $corners {
  set block [read_figures $directory/block_$corner.tsv]
  set model [read_figures $directory/model_$corner.tsv]

  # Every port in exactly one group and in both files
  set members [dict create]
  dict for {name values} [dict get $block slack] {
    set found {}
    set base [regsub {\[[0-9]+\]$} $name {}]
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          lappend found $group
          break
        }
      }
    }
    if {[llength $found] != 1} {
      stop "port $name is in [llength $found] port groups"
    }
    if {![dict exists $model slack $name]} {
      stop "port $name has no figures from the model at $corner"
    }
    dict lappend members [lindex $found 0] $name
  }
  dict for {name values} [dict get $model slack] {
    if {![dict exists $block slack $name]} {
      stop "port $name of the model is no port of the block"
    }
  }

  # Port slacks
  foreach {group patterns} $groups {
    if {![dict exists $members $group]} {
      stop "no port in the group $group at $corner"
    }
    set names [dict get $members $group]
    set row [list $corner $group [llength $names]]
    set note {}
    set estimate 0
    foreach check {setup hold} index {1 2} {
      set block_values {}
      set model_values {}
      set largest 0.0
      set largest_port ""
      foreach name $names {
        set block_value [lindex [dict get $block slack $name] $index]
        set model_value [lindex [dict get $model slack $name] $index]
        if {[lindex [dict get $block slack $name] 3]} {
          set estimate 1
        }
        lappend block_values $block_value
        lappend model_values $model_value
        if {($block_value eq "INF") != ($model_value eq "INF")} {
          lappend note "$name $check is constrained on one side only"
          incr misses
          continue
        }
        if {$block_value eq "INF"} {
          continue
        }
        set difference [expr {$model_value - $block_value}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_port $name
        }
      }
      if {$group in $held} {
        lappend row - - -
        continue
      }
      lappend row [show [worst $block_values]] [show [worst $model_values]] [format %+.1f $largest]
      if {abs($largest) > $tolerance} {
        lappend note "$check at $largest_port"
        incr misses
      }
    }
    if {$group in $held} {
      lappend note "held at 0 by case analysis, no paths"
    }
    if {$estimate} {
      lappend note "estimate (SRAM typical view)"
    }
    lappend row [join $note {, }]
    lappend rows $row
  }
}

# Port table
# Worst slack of the group in the block and in the model, and the
# largest difference, model less block, at any one port of the group.
puts "model-check: port slacks in ps, tolerance $tolerance ps"
set format "model-check: %-6s %-22s %5s  %11s %11s %7s  %10s %10s %7s  %s"
puts [format $format corner "port group" ports "setup block" "setup model" delta "hold block" "hold model" delta "misses and notes"]
foreach row $rows {
  puts [format $format {*}$row]
}

# Clock latency
# Nominal arrivals from the clock edge at the source, through the
# constraints' driver. The block's run to every register and macro clock
# pin. The model's are its pin arrival in the wrapper plus the tree path,
# because the tree paths start from an ideal edge at the pin (see
# port_timing.tcl).
puts ""
puts "model-check: nominal clock latency in ps from the clock source, tolerance $tolerance ps"
set format "model-check: %-6s %-8s  %14s %14s %7s  %12s %12s %7s  %s"
puts [format $format corner clock "earliest block" "earliest model" delta "latest block" "latest model" delta "misses and notes"]
foreach corner $corners {
  set block [read_figures $directory/block_$corner.tsv]
  set model [read_figures $directory/model_$corner.tsv]
  foreach clock {clk csr_clk} {
    if {![dict exists $block latency $clock] || ![dict exists $model tree $clock]} {
      stop "no clock latency of $clock at $corner"
    }
    set earliest {}
    set latest {}
    set earliest_group ""
    set latest_group ""
    dict for {group values} [dict get $block latency $clock] {
      lassign $values count early midway_min midway_mean midway_max late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_group $group
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_group $group
      }
    }
    lassign [dict get $model tree $clock] tree_min tree_max
    set note {}
    set row [list $corner $clock]
    foreach block_value [list $earliest $latest] model_value [list $tree_min $tree_max] \
            label {earliest latest} group [list $earliest_group $latest_group] {
      set difference [expr {$model_value - $block_value}]
      lappend row [show $block_value] [show $model_value] [format %+.1f $difference]
      if {abs($difference) > $tolerance} {
        lappend note "$label"
        incr misses
      }
      if {$group eq "macros"} {
        lappend note "$label at a macro, estimate"
      }
    }
    lappend row [join $note {, }]
    puts [format $format {*}$row]
  }
}

if {$misses > 0} {
  puts "model-check: FAIL $misses figures differ by more than $tolerance ps between the model and the block"
  exit 1
}
puts "model-check: PASS the model is within $tolerance ps of the block at every port group and corner"
