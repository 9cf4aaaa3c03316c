# Port buffers moved to their pins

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
