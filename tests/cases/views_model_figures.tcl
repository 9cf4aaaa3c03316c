#!/usr/bin/env tclsh
# Model figures made from the block's own, for model-check
# Usage: tclsh tests/cases/views_model_figures.tcl BLOCK_TSV MODEL_TSV exact|hold_shifted|unparsed
#
# exact copies every slack and turns the block's clock latency into tree
# paths, so the comparison must pass. hold_shifted makes the hold slack of
# desc_valid 6 ps better than the block's, just outside the tolerance.
# unparsed adds a line that no figure file holds.

lassign $argv block_path model_path kind
if {$kind ni {exact hold_shifted unparsed}} {
  puts stderr "views_model_figures: unknown kind '$kind'"
  exit 2
}
set channel [open $block_path r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set earliest [dict create]
set latest [dict create]
set output {}
set shifted 0
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields kind_word name direction setup hold estimate
      if {$kind eq "hold_shifted" && $name eq "desc_valid"} {
        set hold [format %.2f [expr {$hold + 6.0}]]
        set shifted 1
      }
      lappend output [join [list slack $name $direction $setup $hold 0] \t]
    }
    latency {
      lassign $fields kind_word clock group count early midway_min midway_mean midway_max late
      if {![dict exists $earliest $clock] || $early < [dict get $earliest $clock]} {
        dict set earliest $clock $early
      }
      if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
        dict set latest $clock $late
      }
    }
  }
}
if {$kind eq "hold_shifted" && !$shifted} {
  puts stderr "views_model_figures: no desc_valid in $block_path"
  exit 2
}
dict for {clock early} $earliest {
  set output [linsert $output 0 [join [list tree $clock $early [dict get $latest $clock]] \t]]
}
if {$kind eq "unparsed"} {
  lappend output "slack\tdesc_valid\tinput\tslow"
}

set channel [open $model_path w]
puts $channel "# model figures made from $block_path ($kind)"
puts $channel [join $output \n]
close $channel
