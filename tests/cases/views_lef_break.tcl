#!/usr/bin/env tclsh
# Bad copies of the LEF abstract for lef-check
# Usage: tclsh tests/cases/views_lef_break.tcl SOURCE OUTPUT size|pin_edge|m8_obstruction

lassign $argv source output kind
set channel [open $source r]
set text [read $channel]
close $channel

switch -- $kind {
  size {
    # One row taller than the die
    set count [regsub {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text {SIZE \1 BY 203.31 ;} text]
  }
  pin_edge {
    # desc_valid moved from the north edge to the west edge on M4
    set count [regsub {(PIN desc_valid\n.*?LAYER )M5( ;\s*RECT )[^;]*;} $text {\1M4\2 0 100.0 0.084 100.024 ;} text]
  }
  m8_obstruction {
    # An M8 obstruction over the west region
    set count [regsub {(\n  OBS\n)} $text "\\1    LAYER M8 ;\n     RECT  0 0 72.16 203.04 ;\n" text]
  }
  default {
    puts stderr "views_lef_break: unknown kind '$kind'"
    exit 2
  }
}
if {$count != 1} {
  puts stderr "views_lef_break: $kind matched $count times in $source"
  exit 2
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
