# Repair and detailed placement

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 3_2_scan_stitch.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Every switching port gets a buffer at its pin, so that no port meets
# logic or a register directly. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips a port whose only load or driver is already a
# buffer, and global placement put some of those beside their logic
# (tx0_tready's 115 um from its pin). Each moves to its pin.
proc move_port_buffers {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk csr_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set instance [[lindex $iterms 0] getInst]
    set master [$instance getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach * [$block getDbUnitsPerMicron]} {
      continue
    }
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $instance setLocation $x $y
    lappend moved "[$bterm getName] [$instance getName]"
  }
  puts "detail_place: [llength $moved] port buffers moved to their pins: [join $moved {, }]"
}
move_port_buffers 10

# Tie cells
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Electrical and setup repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
# Cells added by repair need their supplies.
global_connect
save_stage 3_3_detail_place.odb
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

# Path reports
# Hold is judged at the fast corner here but repaired only after the
# clock tree is built.
set reports $::env(REM_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $reports/3_3_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout slew} \
  > $reports/3_3_hold.rpt
