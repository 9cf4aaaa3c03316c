Release 1.1 candidate, one uninterrupted build
==============================================

The flow of the third attempt (runs record ``17_clock_tree_second_attempt``) is built end to end from commit e0adae4: a clean clone of ``main`` with an empty build folder under ``/var/cache``, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, nothing else in the folder and no stage run by hand. A first run of 6c4e684 was stopped in its global route, when the setup repair's margin was raised from 5 to 20 ps (commit e0adae4).

The run started at 03:36:35 UTC and ended at 05:23:34 UTC, 107.0 min (257.5 min for release 1.0), with ``SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and ``8 passed, 1 failed`` in ``make signoff``'s count: of the 8 own checks, ``make views-checks`` fails in ``make model-check`` (below). The build is therefore not release 1.1. A CI dry run and, for part of the time, the end of the third attempt's sign-off shared the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figure
   * - synthesis to ``2_4_pdn``
     - 03:38:11
     - 
   * - ``3_1_global_place`` to ``3_3_detail_place``
     - 03:43:34
     - 
   * - ``4_1_cts``, ``4_2_balance``, ``4_3_cts_repair``
     - 03:51:30
     - worst hold after the repair +15.0 ps (flow, estimates)
   * - ``5_1_global_route``
     - 03:58:12
     - overflow 0; setup +1.32 ps, hold -7.05 ps (flow constraints, global-route parasitics)
   * - ``5_2_route``
     - 04:22:24
     - 0 markers after 20.6 min of routing on 8 threads, 857,112 um of wire; the only full detailed route of the build
   * - ``5_3_eco``, balance phase
     - 04:39:03
     - 44 + 57 leaf chains, 227 + 76 + 57 group chains (aimed at 448.7 ps); 723 changed nets routed in 7.1 min, 0 markers, no ``DRT-1231``
   * - ``5_3_eco``, hold phase
     - 04:51:25
     - setup repair: 192 endpoints, 39 cells resized (29 to SLVT), +10.7 ps in its own figure; 200 hold buffers for 375 endpoints; 616 changed nets routed in 6.8 min, 0 markers, 858,261 um
   * - ``5_4_vt_swap``, ``6_final``, GDS
     - 04:54:02
     - setup -28.74 ps before the swap, +1.72 ps after 130 swaps (flow); 3 drivers for slew, worst 317.3 ps
   * - views, sign-off and the own checks, side by side
     - 05:23:34
     - ``SIGNOFF PASS rem: 27 passed``; own checks 7 passed, 1 failed

The chain counts of the balance phase equal those of the second attempt's pilot, which ran on 6 threads from the second pilot's ``5_2_route`` of runs record ``16_clock_tree_pilot``; so do the clock figures below, within 0.2 ps. The setup repair at 20 ps left setup at -28.74 ps before the swap, as the one at 5 ps had left it at -28.49 ps on the pilot: the larger margin gained nothing on the routed block, since the repair judges the nets that it changes on placement estimates.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record 14)
     - this build
   * - setup, ``func``
     - +14.5 ps at SS, +110.0 at TT, +153.4 at FF
     - +1.8 ps at SS (``tx0_tready`` to ``_75704_/ENA``), +99.1 at TT, +148.7 at FF
   * - setup, ``shift``
     - +757.8 ps at SS
     - +738.9 ps at SS (first written here as +324.9 and +448.9 ps, which are the recovery slacks of ``rst_n`` in ``shift``)
   * - hold, both modes
     - +3.4 ps at SS, +5.4 at TT, +1.8 at FF
     - +7.9 ps at SS, +12.6 at TT, +7.0 at FF
   * - port registers against the mean, ``clk``
     - 42.6 ps at SS against 47.2
     - 42.3 ps at SS, 0 outside
   * - clock-pin slew at TT; data slew at SS
     - 45.3 ps; 303.1 ps
     - 46.5 ps; 317.3 ps (flow)
   * - power at TT, workload
     - 95.44 mW, standard cells 21.51 mW
     - 95.00 mW, standard cells 21.07 mW (macros 73.93 mW)
   * - static IR drop at TT, planned M7 feed points
     - VDD 2.30%, VSS 2.86%
     - VDD 2.31% (16.2 mV), VSS 2.70% (18.9 mV)
   * - wire, vias
     - 867,656 um
     - 858,261 um, 743,678 vias
   * - DRC, LVS, routing, electrical, clocks
     - pass
     - pass

``--record`` wrote ``runs/signoff.csv`` again (22 figures), so ``record`` was not applicable. ``lock`` is not applicable in the clone; ``signoff lock`` passes in the working checkout.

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
     - M6 14.3%, M7 17.2% (25.6% west, 14.7% field)
   * - ``make gds-layers``
     - 38 layers, none above M7
   * - ``make four-state``, ``make scan-shift``
     - pass; 17 chains, 0 mismatches
   * - ``make lef-check``
     - pass; ``clk`` pin centre at x 99.804 um on M5, south edge
   * - ``make model-check``
     - **fail**: 15 figures differ from the block by more than 5.0 ps, all at SS

``make model-check`` at SS, model slack less block slack (ps), the groups over 5 ps:

.. list-table::
   :header-rows: 1

   * - port group
     - setup
     - hold
   * - descriptor inputs
     - -5.2
     - +7.0
   * - descriptor ready
     - +5.3
     - -3.3
   * - layer stream inputs
     - -7.5
     - +8.9
   * - layer stream ready
     - +5.8
     - -3.8
   * - pilot inputs
     - -7.1
     - +8.8
   * - pilot ready
     - +5.8
     - -3.9
   * - transform inputs (``tx*_tready``)
     - -5.3
     - +7.0
   * - transform outputs
     - +5.3
     - -3.4
   * - scan inputs
     - -5.0
     - +6.8
   * - scan outputs
     - +5.4
     - -3.4

Every group at FF is within 4.7 ps, and the clock latencies within 5.0 ps at both corners; at SS the model's ``clk`` latency is 3.1 ps (earliest) and 4.5 ps (latest) below the block's, where release 1.0 had 0.0 and 0.2 ps. The pattern is that of a model whose internal clock arrives about 5 to 7 ps early at SS: inputs worse in setup and better in hold, outputs the other way. In release 1.1 the ``clk`` pin feeds the root buffer ``clkbuf_trunk_root`` at the pin itself (16.2 ps of slew at its input with the constraints' ``BUFx4_ASAP7_75t_L`` driver), and the model is written from constraints without a driver on the clock ports. That lead was tested on the same database, in a scratch copy of the views flow (``make views-checks`` with ``VIEWS_DATABASE`` and ``VIEWS_GDS`` on this build's files):

.. list-table::
   :header-rows: 1

   * - transition given to the model's clock pins
     - ``clk`` latency at SS, model less block
     - worst group at SS
     - worst group at FF
     - ``csr_clk`` latency at SS
     - result
   * - none (this build)
     - -3.1, -4.5 ps
     - +8.9 ps (layer stream inputs, hold)
     - 4.7 ps
     - +3.5 ps
     - fail, 15 figures
   * - ``clk`` and ``csr_clk`` at the block's port slews (16.2 and 76.4 ps at SS, 9.0 and 34.6 ps at FF)
     - +1.6, +0.2 ps
     - -12.5 ps (scan outputs, the ``csr_clk`` chain)
     - 6.8 ps
     - +11.9 ps
     - fail, 20 figures
   * - ``clk`` alone at the block's port slew
     - +1.6, +0.2 ps
     - +4.0 ps (layer stream inputs, hold)
     - 4.7 ps
     - +3.5 ps
     - pass

``clk`` drives a buffer at the pin, whose delay follows the pin's slew; ``csr_clk`` drives a long net, whose own delay sets the slew at its first buffer, and a transition there counts that slew twice. ``flow/views_model.sdc`` now gives ``clk`` alone that transition (commit after this build). The build itself is not rerun here, so release 1.1 still needs a release build of that commit.

Clock tree
----------

``make clock-report``:

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - target
     - release 1.0
     - this build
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
   * - macros at SS
     - 
     - 
     - 344.1 to 386.9 ps
   * - ``csr_clk`` registers at SS
     - 
     - 
     - 181.4 to 206.1 ps, mean 189.7 ps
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
     - one (20.6 min), and two routes of the changed nets (7.1 and 6.8 min)

The clock report's own timing reads setup at -2.7 ps (3 endpoints) on its own extraction, where sign-off reads +1.8 ps.

Release bars
------------

``signoff run signoff/rem.toml --release -j 7 --out build/signoff/release`` on the same build folder, after ``make signoff``, with the clone's empty ``signoff/pending`` (to 05:56:49 UTC)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass on sign-off's side; the build is still not a release, since an own check failed. The rows that ``signoff/pending`` now holds for the missed targets were written after this run.

Open
----

- ``make model-check`` failed at SS (up to 8.9 ps against 5.0), so the timing model is not released and the build is not release 1.1. The fix passes on this database and needs a release build.
- Three attempts (records 16 and 17, and this build) miss the ``clk`` spread (73.0 ps against 60), the group means (28.6 ps apart against 15), the hold cells (5,539 against 3,000) and the placed cells (58,952 against 55,000). They stand in ``signoff/pending``.
- Setup at SS passes by 1.8 ps, on the ``tx0_tready`` paths into ``u_reader.g_layer[0]`` and the inferred clock gate ``_75704_``.
