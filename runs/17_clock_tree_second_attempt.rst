Clock tree of release 1.1: second and third attempts
====================================================

This record covers the second and third attempts at the release 1.1 targets, after the first (runs record ``16_clock_tree_pilot``). Both keep the tree of that record up to the routed block and change only what follows it: the ECO stage and the sessions that read extracted parasitics. Every pilot here started from the routed and extracted ``5_2_route`` of that record's second pilot (flow 9710401), in a scratch copy of the working tree, and ran the ECO stage, the threshold-voltage swap and the final stage; the first pilot ran on 6 threads, the others as stated. None of them is a release build.

Routing the ECO's changed nets
------------------------------

In the first attempt the route of the changed nets stopped with ``DRT-1231`` every time, on a pin of a cell that the ECO had not touched, and the flow routed the whole block again from its guides. That second full route gave every clock net new wires, so the balance computed on the first route's extraction no longer held, and hold was missed at sign-off.

Run again on the second pilot's ECO database (4,172 changed nets, 8 threads), the route stopped in its second iteration on the same pin:

::

    [ERROR DRT-1231] Pin u_grid2.row_data\[0\]\[110\]$_DFFE_PP_/SE does not have access point

With the wires of the five nets on that cell removed as well, the next route passed: 4,177 nets, 0 markers, 0 antenna violations, 9.8 min. ``flow/eco.sh`` now does that by itself: after a ``DRT-1231`` it runs the route again with every net on each named cell cleared, up to six times, and only then routes the whole block from its guides.

Second attempt: the ECO in two phases
-------------------------------------

The ECO now has two phases, each with its own route of the changed nets:

1. balance: the leaf and group passes on the extracted ``5_2_route``, as in the first attempt, then a route of the changed nets and a new extraction (``5_3_balance``);
2. hold: hold repair at a 10 ps margin on that extraction, then a route of the changed nets (``5_3_eco``).

Pilot (flow of this record's first change, 6 threads, 35 min for the stage; its ECO sessions still read the constraints before the extraction, its threshold-voltage swap after it, below):

.. list-table::
   :header-rows: 1

   * - step
     - changed nets
     - route
   * - balance: 44 + 57 leaf chains, 227 + 76 + 57 group chains
     - 723
     - 9.8 min, 0 markers, no ``DRT-1231``
   * - hold: 375 endpoints under the margin
     - 576
     - 8.5 min, 0 markers, no ``DRT-1231``

``make clock-report``:

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - first attempt, second pilot (``5_3_eco``)
     - balance phase (``5_3_balance``)
     - after the hold phase (``6_final``)
   * - registers at SS
     - 404.3 to 481.6 ps (77.3 ps), mean 448.3 ps
     - 405.5 to 479.6 ps (74.1 ps), mean 448.9 ps
     - 406.7 to 479.6 ps (72.8 ps), mean 448.9 ps
   * - registers at FF
     - 43.7 ps
     - 48.3 ps
     - 47.6 ps
   * - group means at SS
     - 425.2 to 458.4 ps
     - 429.4 to 457.5 ps
     - 429.0 to 457.6 ps
   * - port registers outside the window
     - none, worst -44.0 ps
     - none, worst -43.4 ps
     - none
   * - hold cells; placed cells without taps
     - 6,997; 60,410
     - 
     - 5,544; 58,957

Routing only the changed nets keeps the tree as the balance left it, but the balance itself leaves the group means 28 ps apart at SS. It aims at a mean of the SS arrival and the scaled FF arrival, and groups differ in how much of their delay is wire: balanced in that mean, they are within 12 to 20 ps of each other, but at SS alone the ungated registers and ``u_gate_read0`` stay about 20 ps early and ``u_gate_front``, ``u_gate_lane1`` and ``u_gate_read3`` about 8 ps late.

``signoff run signoff/rem.toml -D databases=<pilot> --only slack,clocks,electrical -j 6`` on its ``6_final``: hold passes in both modes at every corner (+8.3 ps at SS, +12.6 ps at TT, +7.0 ps at FF), electrical passes 13 of 13, clocks 16 of 16 (port window, clock slew), and setup misses at SS by 5.7 ps, from ``tx0_tready`` to ``_75704_/ENA`` (14 endpoints). The threshold-voltage swap had taken setup from -44.6 to -6.5 ps in the flow with 314 cells, and found no more cells to swap on those paths.

The reference register of the port budgets
------------------------------------------

The constraints pick the register nearest the mean ``clk`` arrival as the reference of every port budget, when they are read. The flow's sessions read them before the extraction, so the pick was made without it. On the balanced pilot that register arrived 19 ps after the extracted mean, which made the ECO's view of the ``tx*_tready`` inputs 7 ps worse in setup than sign-off's, and of every input's hold better:

.. list-table::
   :header-rows: 1

   * - session on ``5_3_balance``
     - worst setup at SS
     - reference register
   * - constraints before the extraction (the ECO)
     - -51.39 ps
     - late latency 491.15 ps
   * - extraction before the constraints
     - -44.30 ps
     - ``u_lane3.gw_addr[5]``, mean 448.86 ps

``open_stage`` (``flow/setup.tcl``) now reads a SPEF, where the session has one, before the constraints, and so does the threshold-voltage swap.

Third attempt: once more after routing, and setup
-------------------------------------------------

Two changes were tried on the second attempt's routed ``5_3_balance``.

A second balance in the hold phase, on the new extraction, aimed at the mean of the clock's sinks so that late groups stay where they are (flow of that pilot, 6 threads). In the balance's own measure, a mean of the SS arrival and the scaled FF arrival corrected per sink by extraction, most groups were already above that mean, so it added only 59 leaf chains and 7 group chains. It then read the SPEF back for the hold repair, which no longer matched the nets that the chains had changed (276 warnings ``STA-1651 ... not connected to net``). The repair, at the same margin, inserted 251 hold buffers, and after routing hold was +3.3 ps at SS and -3.5 ps at FF on the flow's constraints, against +8.3 and +7.0 ps without the second balance; setup after the threshold-voltage swap was -8.5 ps. The hold phase therefore does not balance again.

A setup repair in the hold phase, before the hold repair, at a 5 ps margin (``repair_timing -setup -skip_buffer_removal -skip_gate_cloning``). On a pilot with the second balance (4 threads) it took setup from -44.3 to -8.8 ps at SS with 48 resized cells and 7 buffers, and left two endpoints, the worst at ``u_gate_grid3.u_icg/ENA``; the threshold-voltage swap runs after it. That pilot was stopped during its hold route, since its second balance had already failed on the other pilot.

The same setup repair without the second balance ran on the second attempt's ``5_3_balance`` (7 threads, 16 min from the hold phase to ``6_final``). The repair reported +6.3 ps at SS after 21 resized cells (17 of them swapped to SLVT); hold repair then inserted 200 buffers for 374 endpoints, and the route of 596 changed nets passed at its first try. Routed and extracted, setup read -28.5 ps before the threshold-voltage swap (``tx0_tready`` to ``u_reader.g_layer[0].port_data[123]``), not +6.3: the repair judges the nets that it changes on placement estimates. The swap (183 cells) took it to +1.9 ps in the flow. ``signoff run ... --only slack,clocks,electrical -j 6`` on that ``6_final``:

::

    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        42 of 42 items passed, 282 s
    PASS  clocks       16 of 16 items passed, 990 s

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +1.9 ps (``tx0_tready`` to ``_75704_/ENA``)
     - +8.3 ps
   * - func TT
     - +99.3 ps
     - +12.6 ps
   * - func FF
     - +149.1 ps
     - +6.8 ps
   * - shift SS, TT, FF
     - +449.1, +574.9, +645.4 ps
     - +8.3, +12.6, +6.8 ps

Setup passes by 1.9 ps only. The repair's own figure was 35 ps better than the routed result, so the release candidate repairs setup at a 20 ps margin and leaves the rest to the threshold-voltage swap. The flow of the release candidate has the two-phase ECO, the extraction read before the constraints, that setup repair and no second balance.
