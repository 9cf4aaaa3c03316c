# Hold cells
# The platform bars every *xp* cell, which leaves BUFx2 (12 ps at FF) as
# the only hold buffer. HB4xp67 gives 30 ps at FF in 1.4 times its area;
# after the tree it took hold buffers from 16,759 to 8,172 (runs record
# 09_hold_cells). Only hold repair may use the HB cells.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}
