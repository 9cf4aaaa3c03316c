Closure that holds on every rebuild
===================================

Release 1.1 (197decd) signed off on its own build, but a clean clone of it built with ``make signoff NUM_CORES=8`` on another machine of the same kind failed sign-off: ``fail hold/func/FF: -0.001221 ns (at least 0), u_lane3.port_data[36]$_DFF_P_/QN to u_lane3.slot_data[3][36]$_DFFE_PP_/D`` (the same endpoint in ``shift``), and hold read +4.7 ps at TT. That build routed differently from ours at the same thread count: its hold-phase route of changed nets stopped once with ``DRT-1231``, and it ended with 858,664 um of wire against 858,261. This record covers the cause, the two fixes, a check of the new closing stage on a bad input, and two clean builds of the fixed flow.

Cause
-----

The staging registers of each lane and of the pilot stage move every value from a port register (``port_data``, on the free branch of the tree) into one of six slot registers (``slot_data``, behind the lane's root gate and an inferred gate) through one inverter, about 60 ps at FF. On the release 1.1 build the failing pair was clocked 57 ps apart at FF under OCV, launch 246.1 ps and capture 303.4 ps, with only the root and bank buffers in common (8.3 ps of pessimism removed).

Two things made that skew. The balance aims every input port register 18 ps (SS terms) ahead of the target, so that input hold, which counts from the mean arrival with a minimum delay of zero, has margin; the slot registers were aimed at the target, so the transfer carried that 18 ps against its hold by plan. And the two branches diverge at the bank, so the early and late delays of 5% OCV act on about 240 ps of separate tree at FF. The hold repair then covered the transfer with delay cells and a few picoseconds of estimated wire, so a different route of the changed nets could undo it. Across the release 1.1 database the 4,638 slot registers behind their 30 gates were the largest single group of endpoints near zero at FF (92 of the pilot stage's and 35 of lane 3's under 15 ps), and their setup needs none of the margin: their enables have 383 to 528 ps at SS and their outputs 557 ps.

Fixes
-----

The balance now gives the groups whose every register follows an input port register through buffers, inverters and hold cells alone the port registers' offset (``flow/clock_balance.tcl``, ``port_followers``): the 30 slot groups and four small groups of the descriptor table and the register port, 4,705 sinks. The transfer keeps no planned skew. Run on the tree of release 1.1 (``4_1_cts`` of runs record ``19_release_1_1``), the balance and the repair after it inserted 983 hold buffers at the repair after the tree, against 2,380 with the old offsets, and left setup at +2.21 ps on estimates, against -0.54 ps.

The flow's last timing stage is now a closing check (``flow/close.sh``, ``flow/close.tcl``, stage ``5_5_close``). It extracts the routed database, times it with the sign-off constraints of both modes at SS, TT and FF, with the sequential views as sign-off reads them (the condition on the clock gates' falling arc removed, without which the registers behind a gate whose test enable is held at 1 go untimed in ``shift``), and passes only with hold at least +5 ps and setup at least 0 everywhere. A miss is repaired (threshold-voltage swaps, then sizing and buffering for setup, then hold cells), the new cells are legalized with every other cell locked, only the changed nets are routed, and the check runs again, for at most three rounds; a miss after the third fails the build. On the release 1.1 database the check read what sign-off had read: hold +7.94, +12.64 and +6.99 ps at SS, TT and FF in both modes, setup +1.86 ps at SS, against +7.9, +12.6, +7.0 and +1.8 ps.

A bad input
-----------

On a copy of that database, the data-path cells of the 30 worst hold paths at FF were swapped to SLVT in place (129 cells, no wire changed). The check then read hold -12.13 ps at SS, -3.01 at TT and -4.02 at FF, with 19, 18 and 31 endpoints under +5 ps. With ``CLOSE_ROUNDS=0`` the stage ended with ``close: targets missed after 0 repair rounds; the database is not handed on`` and exit status 1. With the default three rounds it repaired once (15 hold buffers, 60 changed nets routed) and passed at hold +10.11, +11.67 and +8.27 ps, setup +1.84 ps.

The first clean build
---------------------

The first clean build of the fixed flow (7c59fcf, ``make signoff NUM_CORES=8``, started 12:09 UTC) stopped in the closing stage at 13:34: ``close: a session of round 0 failed``. The threshold-voltage swap had left setup at -3.41 ps at SS on six paths from ``tx1_tready`` into ``u_reader.g_layer[1].port_data``, and the check crashed with a signal 11 in ``sta::Properties::getProperty``: it read the setup misses after the search for hold misses had freed them. The check now reads each search's endpoints at once, and a setup miss that the swaps leave is sized and buffered (10 ps margin on estimates) before hold is repaired, as in the ECO stage (eed837c). The second build of 7c59fcf, at 4 threads, was stopped at the same time.

The two clean builds
--------------------

Commit eed837c was built twice from clean clones side by side, with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and with ``make signoff NUM_CORES=6``, both started at 13:44:51 UTC. The two routed databases after the full detailed route (``5_2_route.odb``) are equal byte for byte, and every later figure of the flow was equal too, so on this machine the thread count did not change the route, and the second build shows only that the result repeats.

.. list-table::
   :header-rows: 1

   * - stage (8 threads)
     - finished (UTC)
     - figure
   * - ``4_3_cts_repair``
     - 14:01:19
     - 5,166 hold cells after the tree's repair (5,255 on the tree of release 1.1)
   * - ``5_2_route``
     - 14:36:21
     - 27.7 min of routing, 858,416 um
   * - ``5_3_eco``
     - 15:07:42
     - groups aimed at 442.5 ps; 654 hold endpoints repaired; 859,572 um
   * - ``5_4_vt_swap``
     - 15:09:28
     - 139 cells swapped; setup -3.41 ps at SS (six ``tx1_tready`` paths), hold +7.38 ps at SS and +8.89 ps at FF
   * - ``5_5_close``
     - 15:28:19
     - round 0: setup -3.41 ps at SS, six endpoints; round 1: one threshold-voltage resize and one hold cell, 4 changed nets routed, then setup +15.18 ps at SS, hold +9.57, +11.62 and +8.89 ps at SS, TT and FF, both modes: targets met
   * - sign-off and own checks
     - 16:05:39
     - ``SIGNOFF FAIL rem (not signed off): 26 passed; failed: clocks``; own checks 8 of 8 passed

Sign-off's slack check agreed with the closing stage: setup +15.4 ps at SS (``tx3_tready`` to ``u_reader.g_layer[3].port_data[101]``), +106.9 at TT and +149.2 at FF, and hold +9.6, +11.6 and +8.9 ps at SS, TT and FF in both modes, all at least +5 ps. It failed the port window: ``fail port_skew/func/SS/clk: 0.047921 ns (at most 0.04715), u_lane3.e4_code[3]$_DFF_P_/CLK at 0.4839, mean 0.436; 1 of 2043 port registers over``. The own clock report gives the cause: the mean ``clk`` arrival at SS fell from 448.9 ps (release 1.1) to 436.0 ps, because the 4,705 sinks of the follower groups now aim 18 ps early, while the late end of ``u_gate_lane3`` stayed at 484.3 ps. The spread rose to 88.1 ps, and the hold cells did not fall (5,593 placed against 5,539). The repair's own count of inserted hold buffers (983 against 2,380) had suggested a large gain, but the cells it placed numbered 5,166 against 5,255.

So aiming the slots early cannot be had without moving the reference of the port window, and it buys little: the transfer's hold rests on delay cells either way. The balance is back to the offsets of release 1.1 (d842aba), and the closing stage is what holds hold at +5 ps on every route. On the routed database of release 1.1 that stage passes in round 0 (above), so a build of d842aba on this machine should give release 1.1's database, but that build has not been run; the figures of this record belong to eed837c. The 6-thread build, whose final database is equal to the 8-thread one's, ended at 16:31:40 UTC with the same verdict and its own checks 8 of 8, ``SIGNOFF FAIL rem (not signed off): 27 passed; failed: clocks`` (its ``record`` check against the committed figures of release 1.1 passed, 24 of 24). The ``--release`` run was not made, since sign-off failed.

Ten worst setup paths of group ``clk`` at SS, ``func``, as the closing check lists them:

.. list-table::
   :header-rows: 1

   * - release 1.1 (record 19)
     - eed837c, after the closing stage
   * - +1.86 ``_75704_/ENA``; +1.95, +3.89, +5.87 ``u_reader.g_layer[0].port_data[123]``, ``[119]``, ``[114]``; +6.23 ``[12]``; +7.05 ``[118]``; +7.91 ``[116]``; +8.36 ``[120]``; +8.40 ``[125]``; +9.57 ``[113]``
     - +15.18 ``u_reader.g_layer[3].port_data[101]``; +15.98 ``_75637_/ENA``; +16.17 ``g_layer[3].port_data[10]``; +16.30 ``g_layer[0].port_data[123]``; +17.17 ``_75704_/ENA``; +17.65, +17.69, +18.09, +18.36 ``g_layer[3].port_data[102]``, ``[106]``, ``[0]``, ``[100]``; +18.66 ``g_layer[0].spare_data[0][119]``
