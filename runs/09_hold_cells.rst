Hold cells and the committed route
==================================

The committed flow of record 07 did not finish detailed routing (196 markers after 16 iterations, 1,078 after the 17th). This record finds the cause, changes the hold repair, routes the committed flow to the end and runs ``make signoff`` on it. Stages from ``4_2_balance`` on were rerun with ``make final NUM_CORES=8`` at 3a15416; everything before is unchanged.

Cause
-----

A count of standard-cell area per 10 x 10 um bin (taps left out) on ``4_3_cts_repair.odb`` of record 07, against the pilot of record 08 that routed clean:

.. list-table::
   :header-rows: 1

   * - database
     - standard-cell area
     - fullest bin
     - hold buffers in the west-edge bins (x below 20 um)
   * - record 07, committed flow
     - 10,578 um2
     - 86.8% (x 10-20 um, y 140-150 um)
     - 214 to 465 a bin (fullest 15 bins)
   * - record 08, pilot
     - 10,219 um2
     - 73.4%
     - 151 to 252 a bin (fullest 15 bins)

All 16,759 hold buffers of record 07 were ``BUFx2``: the platform bars every ``*xp*`` cell, and ``BUFx2`` is then the smallest delay that hold repair has. The stream inputs sit on the west edge, and their hold buffers pile up beside the pins.

Why every input needs hold delay: on ``4_2_balance.odb`` at FF, ``sym1_data[33]`` to ``u_lane1.port_data[33]`` missed by 55.1 ps. The budget counts from the mean arrival through a reference register, which the hold check takes early (329.6 ps with the 0.95 derate), while the capturing register is taken late (381.2 ps with 1.05); on top come 8 ps of uncertainty and 6.7 ps of hold time, against 11.3 ps of data path (port, port buffer, wire). Even a register at the mean arrival needs about 36 ps at FF with the 15 ps margin, because the OCV split between the two clock paths alone is about 5% of the 350 ps insertion delay. A probe over the 972 input port registers of that database put them on average 28.0 ps ahead of the mean at SS and 13.9 ps at FF, worst 28.7 ps and 14.2 ps behind it; a perfect offset of -18 ps would save only part of that need.

Fix
---

``flow/hold_cells.tcl`` frees the ``HB*xp67`` delay cells (LVT) for hold repair only, in the repair after the tree and in the hold ECO. ``HB4xp67`` gives 29.6 ps at FF and 51.6 ps at SS (Liberty, 10 ps input slew, smallest load) in 0.102 um2, against 12.1 ps and 20.6 ps in 0.073 um2 for ``BUFx2``.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - record 07
     - this record
   * - hold buffers
     - 16,759 ``BUFx2``
     - 8,172 ``HB4xp67``
   * - standard-cell area without taps
     - 10,578 um2
     - 10,190 um2
   * - fullest bin
     - 86.8%
     - 78.6%
   * - hold buffers in the west-edge bins
     - 214 to 465
     - 132 to 190
   * - slack after legalization (placement estimates)
     - setup +1.65 ps, hold +15 ps
     - setup +1.27 ps, hold +12.9 ps

Route
-----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow; setup +3.1 ps, hold +0.2 ps after repair (global-route parasitics)
   * - detailed route
     - 32,119 markers after the first iteration, none after the 11th; 67 minutes on 8 threads
   * - extraction (flow constraints, both corners)
     - setup +7.9 ps, hold -17.0 ps; hold ECO off (below)

Hold ECO
--------

The ECO was split into a repair session (``flow/eco.tcl``, which now also clears the wires of every net on a cell within 1 um of a new or moved cell) and a routing session (``flow/eco_route.tcl``), and tried on the routed pilot of record 08 with the HB cells: 1,579 new or moved cells, 10,484 cells near them, 13,359 wires removed. The router stopped at its first iteration with ``DRT-1231`` on ``u_csr.cfg1\[1\]\[318\]$_DFFE_PP_/D``, the same untouched register as in record 08. A third session that cleared the wires around that pin and routed again started from 32,216 markers, a full route, and then stopped on ``u_expander.r3_bit\[1\]$_DFF_P_/D`` at its third iteration and on ``u_lane1.e4_values\[61\]$_DFF_P_/SI`` in the next round; the three rounds took 90 minutes. That retry was dropped from the flow, and ``ECO_HOLD`` now defaults to 0: hold after routing is left to sign-off and stands in ``signoff/pending``.

On this record's routed database (scratch copy, ``ECO_HOLD=1``, 6 threads) the repair found 91 endpoints under the 5 ps margin and reached +5.1 ps (flow constraints), with 100 cells new or moved, 1,644 cells near them and 2,662 wires removed. The router stopped at its first iteration with ``DRT-1231`` on ``u_csr.cfg0\[0\]\[175\]$_DFFE_PP_/SE``, ``u_csr.cfg0\[0\]\[2\]$_DFFE_PP_/SE`` and ``u_csr.cfg1\[1\]\[318\]$_DFFE_PP_/D``, none of them touched by the repair. A scratch session then removed the wires of every net on a cell within 1 um of those three, and of every net whose global-route guides cross that area (307 wires), without a new global route; the guides stay in the database. The router passed pin access after that, ended its first iteration over the whole block with 14,030 markers and its second with 2,836, and stopped in the third, 37 minutes in, with ``DRT-1231`` on ``u_grid0.row_data\[0\]\[87\]$_DFFE_PP_/D``, a register far from the first three and from the new cells. Pins lose their access points while the router rips up and reroutes around existing wires, so clearing them one by one does not converge in reasonable time; this step is not in the flow. What is left to try is the trap's other remedy, every wire removed with the guides kept (a full detailed route from the ECO's guides), or fewer new cells placed next to dense register rows.

Clock tree on extracted parasitics
----------------------------------

``make clock-report`` on ``build/rem/6_final.odb`` with its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` register arrivals (min, mean, max)
     - 513.4, 556.7, 601.7 ps
     - 307.7, 333.8, 360.7 ps
   * - spread of the ``clk`` registers
     - 88.3 ps
     - 53.0 ps
   * - worst port register from the mean (window 47.2 ps)
     - +45.0 ps (``tx2_tready`` registers)
     - +21.7 ps
   * - macros ahead of the registers that drive them
     - 58.6 to 127.2 ps
     -
   * - hold, flow constraints
     - -17.0 ps, 41 endpoints
     - -9.9 ps, 44 endpoints
   * - setup, flow constraints
     - +7.9 ps
     -

The spread grew from 56.1 ps (placement estimate, record 07) to 88.3 ps at SS on extraction. The groups are within 10 to 40 ps each; the group below ``u_gate_front`` arrives 27 ps ahead of the register mean (529.6 ps) and the read groups up to 29 ps behind it. Placed standard cells without taps: 62,109 (129% of the planned 48,000): logic 44,353, clock tree 4,020, hold 8,172, port buffers 1,520, other repair 4,044; taps 9,001.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on this database (flow of 3a15416, ``ECO_HOLD=0``) ran for 46.5 minutes. ``signoff run`` ended ``SIGNOFF FAIL rem (not signed off): 25 passed; failed: clocks, electrical; open: slack``; ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in both modes at SS, TT and FF (+7.9 ps); hold -17.0 ps at SS (``u_expander.bm_rdata[13]`` to ``u_csr.core_rdata[13]``), -9.9 ps at TT and FF, 42 to 45 of 31,619 endpoints (record 08: -53.4 ps on 805 to 990; run 06: -104 ps)
   * - clocks
     - every port register inside its window; the pending row for port skew failed because nothing was left under it, and is removed. Clock-pin slew 67.6 ps at TT on 3 of 14,537 pins (``u_grid3.write_done``), against 60 ps (record 08: 81.6 ps on 5)
   * - electrical
     - nothing fails under the pending row for data slew, which failed for that reason and is removed; no other miss
   * - ir
     - VDD 2.33%, VSS 2.86% at the planned M7 feed points, workload activity
   * - drc, lvs, routing, power, every other group
     - pass

Own checks beside it: four-state, scan-shift (17 chains), gds-layers (38 layers, none above M7), strap-share (M6 14.3%, M7 17.2%, west 25.6%), slvt-share (8.9% of 62,109 cells) and clock-report pass. idle-power fails at 15.40% (3.356 of 21.79 mW). views-checks fails in model-check as before: the Liberty model is up to 51.9 ps optimistic in hold at SS and 28.3 ps at FF against the block (``lef-check`` passes).

With the two stale rows removed, the misses left are hold (42 to 45 endpoints, up to 17 ps), clock-pin slew on 3 pins, idle power and the timing model; ``signoff/pending`` lists them. The verdict with the new pending list was not rerun.
