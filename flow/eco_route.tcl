# ECO routing of the changed nets
# eco.tcl removed the wires of the nets whose pins changed and gave them
# new guides; every other net keeps its wire. ECO_ROUTE_IN and
# ECO_ROUTE_OUT name the databases of the phase.
#
# The router can stop with DRT-1231 on a pin of an untouched cell (runs
# records 08_pilot_route_and_eco, 09_hold_cells and 16_clock_tree_pilot).
# flow/eco.sh then runs this session again with ECO_ROUTE_CLEAR, which
# lists the pins named so far: every net on their cells loses its wire
# and is routed again from its guide. Only where that does not converge
# does ECO_ROUTE_ALL=1 remove every signal and clock wire, so that the
# whole block is routed from its guides.

source $::env(REM_ROOT)/flow/setup.tcl
open_stage $::env(ECO_ROUTE_IN) 1

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REM_BUILD)/reports

if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: every wire out ($destroyed)"
}

# Nets named by an earlier DRT-1231 lose their wires too, with every
# other net on the same cell (ECO_ROUTE_CLEAR lists the pins).
if {[info exists ::env(ECO_ROUTE_CLEAR)] && $::env(ECO_ROUTE_CLEAR) ne ""} {
  set cleared 0
  foreach pin [split $::env(ECO_ROUTE_CLEAR) "\n"] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set instance [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$instance eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco_route: wires of $cleared nets on cells named by DRT-1231 out"
}

# Nets without wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
puts "eco_route: $open nets to route"
if {$open > 0} {
  detailed_route \
    -output_drc $reports/[file rootname $::env(ECO_ROUTE_OUT)]_drc.rpt \
    -droute_end_iter 64 \
    -drc_report_iter_step 4 \
    -or_seed 1 \
    -verbose 1
  check_antennas -report_file $reports/[file rootname $::env(ECO_ROUTE_OUT)]_antenna.rpt
}
save_stage $::env(ECO_ROUTE_OUT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
