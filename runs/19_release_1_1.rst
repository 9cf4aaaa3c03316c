Release 1.1
===========

Commit 197decd is built end to end as a release: a clean clone of ``main`` with an empty build folder under ``/var/cache``, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, nothing else in the folder and no stage run by hand. Its flow is that of the candidate (runs record ``18_release_1_1_candidate``, commit e0adae4) with the ``clk`` transition of ``flow/views_model.sdc`` added for the timing models; the stages up to the GDS have the same inputs.

The run started at 06:21:55 UTC and ended at 08:09:03 UTC, 107.1 min (257.5 min for release 1.0), with ``SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and ``9 passed, 0 failed`` in ``make signoff``'s count: sign-off and all 8 own checks. A ``--release`` run of the candidate's build folder, to test the pending list, shared the machine for about its first half hour.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figure
   * - synthesis to ``2_4_pdn``
     - 06:23:34
     - 
   * - ``3_1_global_place`` to ``3_3_detail_place``
     - 06:29:38
     - 
   * - ``4_1_cts``, ``4_2_balance``, ``4_3_cts_repair``
     - 06:37:45
     - 
   * - ``5_1_global_route``
     - 06:44:34
     - 
   * - ``5_2_route``
     - 07:09:08
     - 21.0 min of routing on 8 threads, 0 antenna violations; the only full detailed route of the build
   * - ``5_3_eco``, balance phase
     - 07:23:57
     - groups aimed at 448.7 ps (``clk``) and 202.8 ps (``csr_clk``); changed nets routed in 6.5 min, 857,906 um, no ``DRT-1231``
   * - ``5_3_eco``, hold phase
     - 07:36:26
     - setup repair: 192 endpoints, 39 cells resized (29 to SLVT); 200 hold buffers for 375 endpoints; changed nets routed in 6.5 min, 858,261 um, no ``DRT-1231``
   * - ``5_4_vt_swap``, ``6_final``, GDS
     - 07:39:02
     - 133 cells swapped; setup +1.72 ps at SS, hold +7.94 ps at SS and +6.99 ps at FF (flow)
   * - views, sign-off and the own checks, side by side
     - 08:09:03
     - ``SIGNOFF PASS rem: 27 passed``; own checks 8 passed

Sign-off's figures (below), the clock report, the own checks and the layout pictures equal the candidate's: ``runs/signoff.csv`` as ``--record`` wrote it is byte for byte the committed one, and ``make picture`` and ``make clock-picture`` on this build gave files equal to ``runs/routed.png`` and ``runs/clock_tree.png``. The database and GDS files themselves differ in their bytes from the candidate's, and were not compared further.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record 14)
     - release 1.1
   * - setup, ``func``
     - +14.5 ps at SS, +110.0 at TT, +153.4 at FF
     - +1.8 ps at SS (``tx0_tready`` to ``_75704_/ENA``), +99.1 at TT, +148.7 at FF
   * - hold, both modes
     - +3.4 ps at SS, +5.4 at TT, +1.8 at FF
     - +7.9 ps at SS, +12.6 at TT, +7.0 at FF
   * - port registers against the mean, ``clk``
     - 42.6 ps at SS against 47.2
     - 42.3 ps at SS, 0 of 2,015 outside
   * - power at TT, workload
     - 95.44 mW, standard cells 21.51 mW
     - 95.00 mW, standard cells 21.07 mW (macros 73.93 mW)
   * - wire
     - 867,656 um
     - 858,261 um
   * - DRC, LVS, routing, electrical, clocks, IR drop
     - pass
     - pass

Setup in ``shift`` at SS is +738.9 ps (``u_csr.core_rdata[27]`` to ``u_csr.csr_rdata[27]``). Records 13, 14 and 18 gave the recovery slack of ``rst_n`` in ``shift`` (+324.9 and +448.9 ps) as that mode's setup slack; read again from the ``report.json`` of records 14 and 18, setup in ``shift`` was +757.8 ps in release 1.0 and +738.9 ps in the candidate. Those records, and record 13, whose sign-off figures equal record 14's, now say so. Record 12's +315.4 ps is likely the same misreading, but its report is no longer on the machine and it is left as written.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - pass at SS and FF; figures below
   * - ``make idle-power``
     - 2.751 of 21.07 mW, 13.05% (limit 15%)
   * - ``make slvt-share``
     - 9.1% of 58,952 cells
   * - ``make strap-share``
     - pass, every layer and region at or below 30%
   * - ``make gds-layers``
     - 38 layers, none above M7
   * - ``make four-state``, ``make scan-shift``
     - pass; 17 chains, 0 mismatches
   * - ``make lef-check``
     - pass; 1,527 signal pins on their planned edges and layers
   * - ``make model-check``
     - pass; every port group within 4.0 ps at SS and 4.7 ps at FF, clock latencies within 4.9 ps

``make model-check``, model slack less block slack (ps), largest at any port of the group:

.. list-table::
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - descriptor inputs
     - -0.8
     - +2.0
     - -0.5
     - +1.0
   * - layer stream inputs
     - -3.0
     - +4.0
     - -1.7
     - +2.0
   * - pilot inputs
     - -2.6
     - +3.9
     - -1.4
     - +1.9
   * - transform inputs
     - -0.8
     - +2.1
     - -0.6
     - +1.1
   * - transform outputs
     - +0.4
     - +1.4
     - +0.3
     - +0.6
   * - register port inputs
     - +2.0
     - -2.4
     - +3.9
     - -4.4
   * - register port outputs
     - -3.1
     - +3.1
     - -4.7
     - +4.3
   * - scan inputs
     - +2.1
     - -2.3
     - +3.9
     - -4.4
   * - scan outputs
     - -0.6
     - +1.4
     - -3.3
     - +3.0

The ``clk`` latency of the model at SS is 1.6 ps (earliest) and 0.2 ps (latest) above the block's, where the candidate's model read 3.1 and 4.5 ps below it. The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` at SS are 335.3 and 488.3 ps.

Clock tree
----------

``make clock-report``:

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - target
     - release 1.0
     - release 1.1
   * - registers at SS
     - spread at most 60 ps
     - 516.5 to 624.6 ps (108.1 ps)
     - 406.6 to 479.6 ps (**73.0 ps**)
   * - mean insertion at SS
     - at most 450 ps
     - about 570 ps
     - 448.9 ps
   * - group means at SS
     - within 15 ps
     - 546.7 to 598.0 ps
     - 429.0 (ungated) to 457.6 ps (**28.6 ps**)
   * - registers at FF
     - 
     - 49.4 ps
     - 251.8 to 299.0 ps (47.1 ps), mean 272.8 ps
   * - hold cells
     - at most 3,000
     - 6,777
     - **5,539**
   * - placed cells without taps
     - at most 55,000
     - 61,135
     - **58,952** (logic 44,336, clock tree 3,142, hold 5,539, port buffers 1,520, other repair 4,415)
   * - full detailed routes per build
     - one
     - two (91.2 and 86.0 min)
     - one (21.0 min), and two routes of the changed nets (6.5 min each)

Release bars
------------

``signoff run signoff/rem.toml --release -j 8 --out build/signoff/release`` on the same build folder, after ``make signoff``, with the four rows of the missed clock targets and the row of the model check in ``signoff/pending`` (08:09:25 to 08:36:58 UTC)::

    PASS  drc          3 of 3 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone; ``signoff lock`` passes in the working checkout.

A ``--release`` run of the candidate's build folder with the same five rows in ``signoff/pending`` also gave ``SIGNOFF PASS rem: 28 passed``: the command reads rows under the project's own keys as the project's, and they do not hold a release back.

Open
----

- The ``clk`` spread (73.0 ps against 60), the group means (28.6 ps apart against 15), the hold cells (5,539 against 3,000) and the placed cells (58,952 against 55,000) stay missed after three attempts (records 16, 17 and 18) and stand in ``signoff/pending``.
- Setup at SS passes by 1.8 ps, on the ``tx0_tready`` paths into ``u_reader.g_layer[0]`` and the inferred clock gate ``_75704_``.
- The row of the model check left ``signoff/pending`` after this build, since the check passes.
