Pilot route and hold ECO
========================

While the balance was still changing, one of its trial trees (the third row of ``runs/07_clock_tree_balance``: port and macro offsets, aimed at SS, delay in front of the gates) was taken through global and detailed routing, the hold ECO and fill in a scratch folder, to try the stages after the tree before the committed tree reached them. Its hold repair after the tree stopped early (``RSZ-0064`` at -37.9 ps, 12,142 hold buffers), because the repeat of the repair came later. The stages were run one by one with the scripts of 2a390b7; the GDS was streamed as ``make final`` does.

Route
-----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow (1.39 of 7.19 million resources used); setup -17.2 ps on global-route parasitics, +3.3 ps after repair; hold -48.3 ps
   * - detailed route
     - no marker after the last iteration; 82 minutes on 8 threads beside other runs
   * - extraction, setup and hold at the start of the ECO
     - setup +7.4 ps; hold -57.2 ps, 1,139 endpoints (flow constraints, both corners)

Hold ECO
--------

``repair_timing -hold`` on the extracted parasitics inserted 895 hold buffers and reached +5.0 ps in one call, keeping setup. Routing them is where the ECO failed:

- Legalizing the new buffers moved 3,497 other cells, and 9,464 nets lost or changed their pins. The ECO now locks every cell that existed before the repair while the new ones are legalized; on the same database no other cell then moved (7,400 nets touched, all of them by the repair itself).
- ``detailed_route`` on the repaired database ran pin access for the whole block (7 minutes) and stopped at its first iteration with ``[ERROR DRT-1231] Pin u_csr.cfg1\[1\]\[318\]$_DFFE_PP_/D does not have access point``, with and without the locking, on a register that the repair did not touch.
- Removing that register's wires and calling ``detailed_route`` again in the same session started from no wiring at all: 72,864 markers after its first iteration, which took 23 minutes. The router takes the wires into its own store when it starts and does not give them back when it stops with an error.

The ECO stage therefore calls the router once and fails on such an error, and a make setting ``ECO_HOLD=0`` leaves hold to sign-off. Whether the router's ECO run covers only the touched nets was not seen, since every run stopped before its first iteration ended. The next step is to route the ECO in a session of its own, started from the legalized database, so that a stop can be mended and the routing run again.

Sign-off of the pilot
---------------------

After fill and GDS (825,068 fill cells), ``signoff run signoff/rem.toml -D databases=<pilot folder> --only slack,clocks,electrical -j 4`` judged the pilot without its hold ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in both modes at SS, TT and FF; hold -53.4 ps at SS, -53.7 ps at TT, -49.6 ps at FF (``u_grid2.macro_addr[1][2]`` to a scan-in of ``u_reader``), 805 to 990 of 31,619 endpoints, against -104 ps and 969 to 1,258 endpoints in run 06
   * - clocks
     - 5 of 2,043 port registers over the 47 ps window at SS (worst 51.6 ps, ``u_reader.g_layer[3].spare_last[0]``, behind ``tx3_tready``), 4 at TT (47.6 ps); clock-pin slew 81.6 ps at TT on 5 of 14,537 pins (``u_lane3.e4_data_index[3]``), against 60 ps. Run 06 had 313 registers over the window (84 ps) and 6 slew pins (85 ps).
   * - electrical
     - every port buffered: the pending row for port buffers has nothing left under it; 7 data pins over the 320 ps slew limit at SS (worst ``place8275/A``, 348 ps), which run 06 did not have

The run ended ``SIGNOFF FAIL rem (not signed off): 0 passed; failed: electrical; open: slack, clocks`` with the other groups not run (``figures: setup_slack_ns=0.007405 hold_slack_ns=-0.053655``). The tree of this pilot is not the committed one: the committed tree aims at the mean of SS and scaled FF and puts its registers behind ``tx*_tready`` 28.4 ps from the mean at SS before routing, against 51.6 ps here after routing.
