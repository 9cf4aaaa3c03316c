Clock spread: placement estimates against the routed tree
=========================================================

The ``clk`` registers spread over 73.6 ps at SS after the tree (``4_3_cts_repair``, placement estimates) and over 103.9 ps on the routed block (``5_2_route`` with its extracted SPEF), 108.1 ps after the ECO (runs record ``13_release_1_0_rebuild``). This record finds where the 30 ps come from, on the databases of that build (commit a759aa8, the same stages as d2208cd), and tries one change in a scratch copy. No flow file changed; the release is untouched.

What was run
------------

- ``make clock-report`` on ``4_3_cts_repair.odb`` (placement estimates, clock nets at M5 as in the flow) and on ``5_2_route.odb`` with ``5_2_route.spef``, then ``flow/clock_compare.py`` on the two ``clock_sinks_slow.tsv`` files: the arrival change of every register and macro, by tree group.
- ``report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout}`` to one register below ``u_gate_front`` and one below ``u_gate_lane1``, in a copy of the clock report's session, on ``4_3_cts_repair`` and on ``6_final`` with the report's own extraction.
- The wire capacitance of all 3,187 clock nets from the timer (``wire_capacitance`` of each net) in the same two sessions, and the routed layers and non-default rules of the trunk nets from ``6_final.def``.
- The clock report with global-route estimates: ``global_route`` and ``estimate_parasitics -global_routing`` on ``5_1_global_route.odb``.
- Detailed routing of ``5_1_global_route.odb`` with the tree builder's non-default rule cleared from every net (``$net setNonDefaultRule NULL`` ahead of ``detailed_route`` in a scratch copy of ``flow/detail_route.tcl``, 6 threads, beside an 8-thread run of the flow), the extraction of ``flow/route_extract.tcl`` and the clock report on the result.

Group by group
--------------

Inside a group the arrivals move together (standard deviation 1 to 8 ps); the groups move by different amounts. Arrival change at SS from placement estimates to extracted parasitics, ``clk`` registers (``flow/clock_compare.py``):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - with the rule (``5_2_route``)
     - rule cleared (scratch)
   * - ``u_gate_front``
     - 3,038
     - -54.0 ps
     - -32.7 ps
   * - ``u_gate_lane3``
     - 1,046
     - -42.5 ps
     - -21.7 ps
   * - ``u_gate_lane0``
     - 1,042
     - -32.8 ps
     - -12.8 ps
   * - ``u_gate_grid3``
     - 563
     - -31.7 ps
     - -16.2 ps
   * - ``u_gate_grid0``
     - 563
     - -31.2 ps
     - -8.4 ps
   * - ``u_gate_cfg``
     - 2,080
     - -30.1 ps
     - -9.0 ps
   * - ``u_gate_grid1``
     - 563
     - -28.0 ps
     - -11.2 ps
   * - ``u_gate_read3``
     - 302
     - -26.1 ps
     - -11.1 ps
   * - ``u_gate_lane2``
     - 1,045
     - -25.5 ps
     - -6.9 ps
   * - inferred gates off the root
     - 765
     - -25.4 ps
     - -10.4 ps
   * - ``u_gate_grid2``
     - 563
     - -22.7 ps
     - -6.3 ps
   * - ``u_gate_lane1``
     - 1,044
     - -21.7 ps
     - -0.3 ps
   * - ``u_gate_read0``, ``read1``, ``read2``
     - 302 each
     - -18.5, -17.7, -18.1 ps
     - -3.3, -3.2, -8.0 ps
   * - ungated
     - 929
     - -17.7 ps
     - -4.1 ps
   * - range of the group means
     - 
     - 36.3 ps
     - 32.4 ps

With global-route estimates the groups move by -50.8 to -83.8 ps from the placement estimates, a range of 33.0 ps: no closer to the routed tree.

Where on the path
-----------------

The register ``u_desc_table.accepted[0][0]`` below ``u_gate_front`` arrives 64.2 ps earlier on the routed block (``6_final``) than estimated, 58.3 ps of it in the six stages from the clock port to the top of the gate's subtree:

.. list-table::
   :header-rows: 1

   * - stage
     - load, estimate
     - load, routed
     - delay, estimate
     - delay, routed
   * - ``clk`` port and its driver
     - 26.5 fF
     - 18.1 fF
     - 59.5 ps
     - 42.1 ps
   * - ``clkbuf_0_clk``
     - 14.6 fF
     - 12.1 fF
     - 55.1 ps
     - 49.2 ps
   * - ``clkbuf_1_0_0_clk``
     - 43.1 fF
     - 47.9 fF
     - 48.2 ps
     - 48.4 ps
   * - ``clkbuf_leaf_0_clk``
     - 26.0 fF
     - 22.6 fF
     - 92.8 ps
     - 85.2 ps
   * - ``u_gate_front.u_icg``, net ``gclk_front``
     - 24.9 fF
     - 14.9 fF
     - 63.0 ps
     - 49.5 ps
   * - ``clkbuf_0_gclk_front``, slower input slew when estimated (86.6 against 55.4 ps)
     - 10.0 fF
     - 7.4 fF
     - 59.8 ps
     - 45.7 ps

The next two buffers of the subtree lose 3.0 and 2.0 ps, and every stage below them agrees within 0.3 ps. The register ``u_lane1.beat_count[0]`` below ``u_gate_lane1`` reaches its group through a chain of 13 ``HB1xp67`` delay cells with nets under 1 fF, whose delays agree within 1.6 ps; it loses 15.9 ps on the shared clock port, and its group 21.7 ps in all.

Over all 3,187 clock nets the estimate matches the extraction in sum (routed over estimated wire capacitance 0.96 to 1.00 in each size class), but single long nets do not. ``clk`` (157 um routed, mostly M5 and M4) extracts 16.6 fF against 25.0 fF estimated, ``gclk_front`` (135 um on M4, M5 and M6) 13.1 fF against 23.1 fF, while ``clknet_1_0_0_clk`` (228 um, mostly M6 and M7) extracts 43.7 fF against 39.0 fF. The first two carry the tree builder's non-default rule (double spacing); 506 nets carry it, the clock port's net and the root gates' outputs among them.

Rule cleared
------------

With the rule cleared from those 506 nets, detailed routing of the same global routes ended with 0 markers after 33.1 min on 6 threads, against 93.5 min on 8 threads with the rule (runs record ``13_release_1_0_rebuild``); 865,747 um of wire against 867,135 um. The registers came out 19.0 ps later on average, and the spread narrowed only from 103.9 to 99.5 ps at SS and from 49.5 to 47.6 ps at FF. Without the rule ``gclk_front`` still loads its gate with 16.0 fF against 24.9 fF estimated, and ``u_gate_front`` still ends 23 ps below the mean. Slack on the flow's constraints stayed where it was: setup -16.1 ps at SS (-16.2 ps with the rule), hold -30.1 ps at SS and -16.2 ps at FF (-30.0 and -16.3 ps).

Cause and what follows
----------------------

The balance in ``flow/cts_balance.tcl`` evens the group means on placement estimates, which price every clock wire at one capacitance per micron. A few long trunk nets, the clock port's net and the 135 um output of ``u_gate_front`` first, extract 35 to 45% below that, partly by the non-default rule and partly by their neighbourhood. Their groups then arrive up to 36 ps before the groups that the balance reached by chains of small delay cells, whose delays the routing does not change. No uniform wire setting removes that, and global-route estimates do no better, so the group means can only be evened on extracted parasitics: a balance pass at the start of the ECO stage (``flow/eco.tcl``), before its hold repair, that adds delay below each early root gate by the same chains. It is not built; it changes the ECO and its routing and needs a new release build. It would leave the spread inside the groups, up to 60 ps in the ungated registers and below the inferred gates, which alone is about the 60 ps aimed at.

Clearing the rule cut detailed routing to about a third of its time with no loss of timing here. It is not in the flow either: it also raises the coupling on the root nets, whose effect on the clock slew and on sign-off was not measured.
