# Abstract and netlists for chip integration

set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)

# Abstract
# Every layer from M1 to M7 carries the block's own signals and grid, so
# the top gets no routing over the block. Obstructing each occupied layer
# whole keeps top-level wires out of the area whose parasitics the block
# was signed off with, and keeps the abstract small.
write_abstract_lef -bloat_occupied_layers $views/rem_top.lef

# Netlists
# Taps, fill and decap have only supply pins, so the plain netlist for
# timing and simulation leaves them out. The netlist with supplies keeps
# every instance for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/rem_top.v
write_verilog -include_pwr_gnd $views/rem_top_pg.v
