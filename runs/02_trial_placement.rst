Trial placement at 8 positions
==============================

The RTL of commit 81ebac3 at 8 positions was taken through the flow's own stages (floorplan, taps, scan flop swap, power grid, global and detailed placement with repair at SS and FF) on the floorplan of the plan, in ``build/flow-dev/real`` with 6 threads. Clocks were ideal and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 320.8 x 198.7 um, 48% starting utilization
   * - placed cells (no taps)
     - 56,792
   * - utilization after repair
     - 51%
   * - setup WNS at SS
     - -245 ps
   * - setup TNS at SS
     - -1.11 ns
   * - hold WNS
     - -17 ps

The repair log shows where the misses sit::

      Iter   | Removed | Resized | Inserted | ...|    WNS   |   StTNS    | Viol | Worst
         0*  |       0 |       0 |        0 | ...| -440.851 |   -24893.0 |  252 | u_lane2.gw_data\[86\]$_SDFF_PN0_/D
      final  |     140 |    1748 |      185 | ...| -248.021 |    -9524.4 |   18 | u_grid0.gr_data\[11\]$_DFF_P_/D

Two path groups remain, and both are distance rather than logic depth.

Grid read (-245 ps). The path runs from a macro's ``rd_out`` through the four-way AND-OR multiplexer of ``rem_grid`` into ``gr_data``. The two macros of one half sat in one column, one in the north row and one in the south row, so the multiplexer had to join outputs about 170 um apart: 240 ps of macro clock-to-output with its 10% derate, 390 ps of the AND-OR gate with its long input wire, and seven wire buffers. The fix is twofold. The floorplan puts the two macros of a half into the same row, facing each other across their channel, and the RTL adds a register per half after a two-way multiplexer next to the row, so the north-south step gets a cycle of its own.

Grid write (-146 ps). The lanes' scatter registers sit in the west region, and the write data of each layer travels up to about 200 um to its macros. The RTL adds a transport register between the grid write register and the macro pins.

The next placement runs at 4 positions with both changes in.
