Clock tree of release 1.1: pilot
================================

This record covers the pilot of the release 1.1 clock tree (trunk to one bank of root gates, subtrees without the non-default rule, a second balance on the routed block), run in a scratch copy of the working tree from synthesis to the ECO stage on 8 threads, and the experiments on the release 1.0 block that decided the ECO's routing. Its flow became commit 248a4fe. A clean clone of that commit, built with ``make signoff NUM_CORES=8`` in an empty build folder, gave databases byte-identical to the pilot's through ``4_3_cts_repair``, the same global-route figures, the same detailed route (22.3 min, 857,375 um) and the same ``DRT-1231`` stop in the ECO's route; it was stopped during the ECO's second route, since from there it repeats the pilot, whose ECO had ended with hold misses of 61.6 ps (below).

Bank and trunk
--------------

The first run placed the root gates in the bank and fixed nothing. The tree builder then moved every clock gate to the centre of its sinks and the free-branch buffer to the root of its tree, and ``repair_clock_nets`` buffered the bank net again (``RSZ-0047 Found 6 long wires``); the balance read the root gates from 98.9 to 229.6 ps. With the gates and the three trunk buffers FIRM before the builder runs, the root gates arrive within 0.8 ps of each other:

::

    cts: clock pin at x 99.804 um, bank at (99.804, 101.520) um
    cts: 14 root gates in the bank, 950 sinks on the free branch
    cts: 14 clk trunk gates from 89.2 to 90.0 ps, 0 delay buffers for steps of 20.0 ps
    cts: clk groups aimed at 418.9 ps at SS

Before and after routing
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs record ``14_release_1_0_one_run``)
     - pilot
   * - balance target (mean of SS and scaled FF)
     - 600.9 ps
     - 418.9 ps
   * - hold cells after the tree (``hold*`` in ``4_3_cts_repair``)
     - 6,535
     - 5,273
   * - global route: overflow, setup, hold (flow constraints)
     - 0, +0.27 ps, -19.56 ps
     - 0, -0.09 ps, -3.12 ps
   * - detailed route, 8 threads
     - 91.2 min, 0 markers, 867,135 um
     - 21.5 min, 0 markers, 857,375 um, 738,071 vias
   * - ``clk`` registers at SS, routed (``make clock-report`` on ``5_2_route``)
     - 516.5 to 624.6 ps, mean about 570 ps
     - 358.2 to 458.5 ps (100.3 ps), mean 417.4 ps
   * - ``clk`` registers at FF, routed
     - 313.3 to 362.7 ps
     - 227.0 to 281.0 ps (54.0 ps), mean 255.7 ps
   * - port registers outside the 47.2 ps window, routed
     - 0
     - 9, worst -49.6 ps (``u_reader.g_layer[2].next_addr``, behind ``tx2_tready``)

``repair_timing`` reported ``Inserted 2478 hold buffers`` for the tree's hold repair, but the database holds 5,273 ``hold*`` cells afterwards; the count here is the database's. Of those, 1,427 end at a scan input (``SI``), 984 at a register's ``D`` and 3,001 at logic gates, 9 at macros. The worst setup path at global route runs from ``tx0_tready`` (425 ps of external delay) to the enable of the inferred gate ``_75704_`` on the free branch, -0.09 ps, the path of finding C6. The root gates' enables all start at registers (no path from any input), with 6.7 to 145.5 ps to spare at SS after the tree.

Groups on the routed block
--------------------------

On the same routed database, the group means on extraction lie from 34.5 ps earlier to 5.3 ps later than on the flow's estimate. ``u_gate_lane3``, whose registers lie in the south-west corner about 150 um from the bank, came out earliest (383.5 ps at SS against about 426 ps in the balance's own report after the tree), and the inferred gates on the root about 25 ps early. The estimate sweep below re-estimated the routed pilot's clock nets with each setting and compared every sink's arrival with extraction; no single setting took the range of the group means' errors under 35 ps, so the estimate stays and the groups are balanced again after routing.

.. list-table::
   :header-rows: 1

   * - clock wire estimate (kohm/um, fF/um)
     - range of group-mean error
     - mean error
     - earliest, latest group
   * - M5 (0.0193, 0.172), the flow's
     - 39.7 ps
     - +3.4 ps
     - ``u_gate_read0`` -5.3, ``u_gate_lane3`` +34.5 ps
   * - 0.0193, 0.110
     - 35.7 ps
     - -35.2 ps
     - ``u_gate_front``, ``u_gate_lane3``
   * - 0.0250, 0.130
     - 45.2 ps
     - -9.4 ps
     - ``u_gate_front``, ``u_gate_lane3``
   * - 0.0300, 0.150
     - 58.8 ps
     - +17.4 ps
     - ``csr_clk`` ungated, ``u_gate_lane3``

Twelve settings were tried (resistance 0.0193, 0.025 and 0.030 with capacitance 0.09 to 0.15) besides the flow's; the table shows four.

Rebalance after routing
-----------------------

A first rebalance swapped the LVT buffers of late groups to SLVT, which changes no wire. Aimed at the earliest group of 16 sinks or more (372.2 ps), it swapped 1,959 buffers in eight passes and still left groups 55 to 65 ps above that target; it cannot move an early group. It was dropped. The flow now repeats the balance's leaf and group passes in the ECO session on extracted parasitics, with each chain in front of its gate or leaf buffer, aimed at the latest group of 16 sinks or more:

::

    eco: 67 delay buffers at clk leaves for steps of 20.0 ps
    eco: 132 delay buffers at clk leaves for steps of 14.0 ps
    eco: clk groups aimed at 456.7 ps
    eco: 163 delay buffers in clk groups for steps of 20.0 ps
    eco: 194 delay buffers in clk groups for steps of 16.0 ps
    eco: 118 delay buffers in clk groups for steps of 12.0 ps
    [INFO RSZ-0046] Found 2068 endpoints with hold violations.

``u_gate_grid1`` and ``u_gate_grid2`` ended 8 to 11 ps above the target in that session's own figures. After the ECO and its route (below), extracted again (``make clock-report`` on ``5_3_eco`` with ``5_3_eco.spef``), the tree had become worse, not better:

.. list-table::
   :header-rows: 1

   * - figure, ``clk`` at SS
     - ``5_2_route``
     - ``5_3_eco``
   * - registers
     - 358.2 to 458.5 ps (100.3 ps), mean 417.4 ps
     - 419.6 to 531.0 ps (111.3 ps), mean 469.7 ps
   * - spread inside one group, largest
     - 76.2 ps (ungated)
     - 111.3 ps (inferred gates off the root)
   * - port registers outside the 47.2 ps window
     - 9
     - 279, worst +61.3 ps
   * - worst setup and hold (functional constraints)
     - -4.8 ps, -30.4 ps at SS
     - -37.2 ps at SS, -61.6 ps at SS and -57.7 ps at FF

The session judged the new chains on the SPEF, which has no wires for them, so every chain came out later than its step, and the leaves that got chains overshot their group. The threshold-voltage swap then stopped on the setup miss (-24.8 ps after 68 swaps), and it reported 371.8 ps of slew at ``clkbuf_macro_7/A``, the far end of the unrepeated 180 um macro feeder of the fourth slab that finding T5 pointed at. Two changes follow, for the next pilot: the balance after routing works on placement estimates that carry each sink's difference between extraction and estimate, so that the chains count with their own wires, and a macro feeder longer than 90 um gets a repeater halfway.

Second ECO on the same routed pilot
-----------------------------------

The ECO of commit 9710401 (balance on placement estimates corrected per sink by extraction) ran on a copy of the pilot's ``5_2_route``, without the feeder repeaters, which change the tree itself. Its route of the changed nets stopped with ``DRT-1231`` again, and the whole block was routed from its guides (0 markers). ``make clock-report`` on ``5_3_eco`` with its own ``5_3_eco.spef``:

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - first ECO
     - second ECO
   * - registers at SS
     - 419.6 to 531.0 ps (111.3 ps), mean 469.7 ps
     - 409.6 to 514.3 ps (104.7 ps), mean 463.5 ps
   * - group means at SS
     - 454.5 to 481.3 ps
     - 433.7 (ungated) and 446.5 to 481.3 ps
   * - spread inside one group, largest
     - 111.3 ps
     - 58.3 ps (``u_gate_lane3``)
   * - port registers outside the window
     - 279
     - 20, worst -53.9 ps (``u_lane3.port_data[51]``)
   * - worst setup at SS, hold at SS and FF (functional constraints, after the threshold-voltage swap)
     - -24.8, -61.6, -57.7 ps
     - -26.9, -7.8, -20.7 ps
   * - hold cells (``hold*``)
     - 
     - 7,813 (5,273 before the ECO)
   * - placed cells without taps
     - 
     - 61,331
   * - worst data slew
     - 371.8 ps
     - 409.6 ps, 2 pins over 320 ps (the same unrepeated feeder)

With the corrected estimate the worst spread inside a group fell from 111 to 58 ps, and the port registers outside their window from 279 to 20, but the group means of the root gates lie 35 ps apart (27 ps after the first ECO), the tree is still 105 ps wide, the ungated registers stay 30 ps early (the balance found no pin that delays them alone), and the leaves of ``u_gate_lane3`` overshoot to 514 ps. ``repair_timing`` reported ``Inserted 979 hold buffers`` where the database gained 2,540 ``hold*`` cells. Hold cells after the tree start mostly at registers (3,404 chains) and at the inputs (1,688 chains, about two for each of the 832 data inputs, as finding T4 expected); release 1.0 had 4,057 and 1,592.

Second pilot
------------

A second pilot ran the flow of commit 9710401 from synthesis to ``6_final`` in a scratch copy on 6 threads: the macro feeders repeated beyond 90 um, and the ECO's balance on corrected estimates. The tree before routing is the first pilot's apart from the repeaters (target 418.9 ps). The ECO aimed the groups at 448.7 ps, found 3,281 endpoints under the hold margin, and its route of the changed nets stopped with ``DRT-1231`` on ``u_grid2.row_data\[0\]\[110\]$_DFFE_PP_/SE``; the route of the whole block from its guides took 28.4 min on 6 threads, 0 markers. ``make clock-report`` on ``5_3_eco`` with ``5_3_eco.spef`` passes at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - target
     - second pilot
   * - registers at SS
     - 60 ps spread, mean at most 450 ps
     - 404.3 to 481.6 ps (77.3 ps), mean 448.3 ps
   * - registers at FF
     - 
     - 256.0 to 299.8 ps (43.7 ps), mean 272.3 ps
   * - group means at SS
     - within 15 ps
     - 425.2 ps (ungated) and 436.9 to 458.4 ps
   * - macros against the mean at SS
     - about 80 ps ahead
     - 352.3 to 387.9 ps, 60 to 96 ps ahead
   * - port registers outside the 47.2 ps window
     - none
     - none, worst -44.0 ps
   * - hold cells; placed cells without taps
     - 3,000; 55,000
     - 6,997; 60,410
   * - worst data slew at SS (``flow/vt_swap.tcl``)
     - 320 ps
     - 319.2 ps after 3 driver swaps

The threshold-voltage swap took setup from -29.5 to +4.8 ps at SS (234 cells); hold stays at -18.3 ps at SS and -9.8 ps at FF on the flow's constraints.

``signoff run signoff/rem.toml -D databases=<pilot folder> --only slack,clocks,electrical -j 8`` on the pilot's ``6_final`` gave ``PASS electrical 13 of 13 items passed`` and ``FAIL slack 36 of 42 items passed``: setup passes in both modes at every corner, and hold misses in both modes at SS (-18.3 ps, 17 endpoints, ``u_desc_table.capture_data[48]`` to ``u_desc_table.bitmap_mask[0][49]/D``), TT (-4.7 ps, 4 endpoints) and FF (-9.8 ps, 3 endpoints, ``u_lane1.e4_values[18]`` to ``u_pilot_stage.pil_window[92]/SI``). The ``clocks`` group had not finished when this record was written, and the rest of sign-off was not run on the pilot.

Routing the ECO
---------------

On the release 1.0 block (its ``5_2_route`` with 220 hold buffers, 518 changed nets, scratch), the route of the changed nets alone stopped at its first iteration with ``[ERROR DRT-1231] Pin u_grid0.macro_wdata\[101\]$_DFFE_PP_/SE does not have access point``, a register that the ECO did not touch, on a net that kept its wire. The same stop came with a free site kept on each side of every new cell, with a full ``pin_access`` before routing, and with every stored access point cleared. Removing that net's wire and routing again passed two iterations (1,754 markers) and stopped at the third on ``u_lane2.slot_data\[0\]\[70\]$_DFFE_PP_/D``, as in runs record ``09_hold_cells``.

On the pilot, the first ECO (1,888 changed nets, with the SLVT rebalance) routed clean in about 10 minutes. The second (3,645 changed nets, with the chains) stopped at its third iteration with ``DRT-1231`` on ``u_desc_table.bitmap_mask\[0\]\[13\]$_SDFF_PN0_/D``. The ECO stage therefore routes the changed nets first and, when that stops with ``DRT-1231``, routes the whole block again from its guides (``ECO_ROUTE_ALL=1``). A build then has two detailed routes; the second costs about as much as the first, now about 22 minutes.

What this leaves open
---------------------

Neither ECO meets the targets of release 1.1, and the second leaves more hold cells than release 1.0. The targets below stay open; this was the first of the attempts that the release allows.

- The hold cells (5,273 after the tree, 7,813 after the second ECO) are far above the 3,000 aimed at, and the placed cells without taps (58,211 at ``5_2_route``, 61,331 after the ECO) above 55,000. Register-to-register and scan paths and the data inputs take them.
- The ``clk`` spread (104.7 ps at SS after the second ECO) and the group means (48 ps apart with the ungated registers) are far from 60 ps and 15 ps, and 20 port registers lie outside their window.
- Setup (-26.9 ps at SS) and hold (-20.7 ps at FF) are missed on the functional constraints after the ECO, and one macro feeder breaks the data slew limit (the repeater is in the flow, not yet in a pilot).
- The ECO's route of the changed nets is not reliable, so a build has two detailed routes.
- The balance after routing delays every group to the latest one, which raises the mean insertion delay (to 463.5 ps at SS after the second ECO, against 450 ps aimed at).
