# Copy of a database with every M7 supply strap widened to 1.2 um
# Usage: CASE_SOURCE=FILE CASE_OUTPUT=FILE openroad -exit tests/cases/strap_widen.tcl

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set half_width [expr {[ord::microns_to_dbu 1.2] / 2}]

set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $swire $layer [expr {$centre - $half_width}] [$box yMin] \
        [expr {$centre + $half_width}] [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr widened
    }
  }
}
if {$widened == 0} {
  error "strap_widen: no M7 straps in $::env(CASE_SOURCE)"
}
puts "strap_widen: $widened M7 straps widened"
write_db $::env(CASE_OUTPUT)
