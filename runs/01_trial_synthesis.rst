Trial synthesis and the choice of POSITIONS
===========================================

The RTL at commit 81ebac3 was synthesized with the project's ORFS configuration (``flow/config.mk``: LVT and SLVT, corner WC, no adder map, ``-noabc`` with the flow's own ABC pass, clock gates inferred) once at each allowed value of ``POSITIONS``. Nothing else differed between the two runs.

.. list-table::
   :header-rows: 1

   * - ``POSITIONS``
     - cells
     - flip-flops
     - buffers and ties
     - area with macros (um2)
     - standard-cell area (um2)
   * - 8
     - 50,512
     - 12,456
     - 4,372
     - 30,110
     - 6,916
   * - 4
     - 38,610
     - 11,693
     - 2,919
     - 28,807
     - 5,613

The standard-cell area is the reported chip area less the 23,194 um2 of the 18 macros.

The placed count decides. The same RTL at 8 positions, placed on the floorplan of the plan (trial placement record), came to 56,792 placed cells without taps, 12% over its synthesis count and before any clock tree or hold buffer. At 4 positions the same growth gives about 43,000 placed cells, and the tree and hold repair of the next pass add a few thousand more. Both values land above and below 48,000, but 4 positions lands nearer, so ``POSITIONS`` is set to 4.

At 4 positions a cell-symbol is 819 windows, so it enters in about 821 cycles and leaves in about 819 (the workload run at 4 positions). Scaled to 8 positions, as the limits count them, that is 411 and 410 cycles against 440. Sixteen cell-symbols then take 12.4 us, 35% of the 35.7 us symbol period, inside the two fifths that the L1 timeline allows.

An earlier snapshot of the RTL, synthesized while the units were still being written, gave 62,194 and 50,535 cells. Those figures are superseded and were not used for the choice.
