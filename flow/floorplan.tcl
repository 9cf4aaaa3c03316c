# Floorplan: outline, macros, pins and blockages

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Outline, fixed at RTL freeze
# The core was sized from the frozen RTL's synthesized netlist at 48%
# starting utilization (standard cells and macros over the core) and
# 1.6:1. The height is a multiple of 2.16 um, which is both a row count
# and a multiple of the 0.048 um M4 pitch, so that a macro standing on
# the north core edge has its pins on tracks; the width keeps the area.
set core_width 320.760
set core_height 198.720
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The core sits 40 sites and 8 rows inside the die.
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro field
# Four slabs, one per layer with lane 0 westmost. Each slab is a
# mirrored west column and an upright east column around a channel that
# both pin edges face. North macros touch the north core edge, south
# macros the south edge, and the corridor between them carries the buses.
set grid_master [[ord::get_db] findMaster fakeram_256x128]
set grid_width [ord::dbu_to_microns [$grid_master getWidth]]
set grid_height [ord::dbu_to_microns [$grid_master getHeight]]
set channel 20.0
set slab_gap 4.0
set east_strip 25.0
set slab_width [expr {2 * $grid_width + $channel}]
set field_width [expr {4 * $slab_width + 3 * $slab_gap}]
set field_x0 [expr {$core_x1 - $east_strip - $field_width}]
set west_region [expr {$field_x0 - $core_x0}]
set corridor [expr {$core_height - 2 * $grid_height}]
puts [format "floorplan: west region %.2f um, corridor %.2f um" $west_region $corridor]
if {$corridor < 20.0 || $west_region < 40.0} {
  error "floorplan: core too small for the macro field"
}

set north_y [expr {$core_y1 - $grid_height}]
set south_y $core_y0
for {set layer 0} {$layer < 4} {incr layer} {
  set west_x [expr {$field_x0 + $layer * ($slab_width + $slab_gap)}]
  set east_x [expr {$west_x + $grid_width + $channel}]
  # Half 0 (macros 0 and 1) in the north row, half 1 in the south row,
  # so that each half's read multiplexer and row register sit at one
  # channel mouth.
  foreach {macro x y orientation} [list \
      0 $west_x $north_y MY \
      1 $east_x $north_y R0 \
      2 $west_x $south_y MY \
      3 $east_x $south_y R0] {
    set instance [find_instance u_grid$layer.u_sram$macro.u_macro]
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
  }
}

# Table macros
# Descriptor table in the north-west corner, bitmap table below it, both
# mirrored so that their pins face the west region.
set table_master [[ord::get_db] findMaster fakeram7_128x64]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_gap 4.0
place_macro -macro_name [[find_instance u_desc_table.u_sram.u_macro] getName] \
  -location [list $core_x0 [expr {$core_y1 - $table_height}]] -orientation MY
place_macro -macro_name [[find_instance u_expander.u_bitmap_sram.u_macro] getName] \
  -location [list $core_x0 [expr {$core_y1 - 2 * $table_height - $table_gap}]] -orientation MY
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    $instance setPlacementStatus FIRM
  }
}

# Placement blockages
# The gaps between slabs take no cells. The channels beside the macros
# get soft blockages, which keep the global placer's logic out and leave
# room for the buffers that timing repair adds at the macro pins.
proc blockage {x0 y0 x1 y1 soft} {
  set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  if {$soft} {
    $blockage setSoft
  }
}
for {set layer 0} {$layer < 4} {incr layer} {
  set west_x [expr {$field_x0 + $layer * ($slab_width + $slab_gap)}]
  set channel_x0 [expr {$west_x + $grid_width}]
  set channel_x1 [expr {$channel_x0 + $channel}]
  blockage $channel_x0 $core_y0 $channel_x1 [expr {$south_y + $grid_height}] 1
  blockage $channel_x0 $north_y $channel_x1 $core_y1 1
  if {$layer < 3} {
    set gap_x0 [expr {$west_x + $slab_width}]
    blockage $gap_x0 $core_y0 [expr {$gap_x0 + $slab_gap}] [expr {$south_y + $grid_height}] 0
    blockage $gap_x0 $north_y [expr {$gap_x0 + $slab_gap}] $core_y1 0
  }
}

# Pins
# Streams in on the west, transform outputs on the east, descriptors on
# the north beside the tables, register port, scan and reset on the south
# under the west region. The clock enters at the south mouth of the first
# slab's channel, straight below the centre of the sinks.
set die_x1 [expr {$core_x1 + $margin}]
set table_x1 [expr {$core_x0 + $table_width}]
set west_pins_top [expr {$core_y1 - 2 * $table_height - $table_gap}]
set clock_x [expr {$field_x0 + $grid_width + $channel / 2}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_y0 $west_pins_top] \
  -pin_names [get_ports {sym* pil_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports tx*]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $table_x1 $field_x0] \
  -pin_names [get_ports desc_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_x0 $field_x0] \
  -pin_names [get_ports {csr_* scan_* test_mode rst_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]] \
  -pin_names [get_ports clk]
# Pins stand at least three tracks apart, which spreads the 783 stream
# pins over the whole west edge below the tables; packed at two tracks
# they took only its middle 75 um and overflowed M2 and M4 beside it.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

report_design_area
save_stage 2_1_floorplan.odb
