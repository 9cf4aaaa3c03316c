Release 1.0, one uninterrupted build
====================================

Release 1.0 is built once more, end to end, from commit d2208cd: a clean clone of ``main`` with an empty build folder under ``/var/cache``, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, nothing else in the folder and no stage run by hand. The flow at d2208cd is that of a759aa8, which runs record ``13_release_1_0_rebuild`` built in three passes; the commits between change only the records, the README and the documents.

The run started at 10:20:36 UTC and ended at 14:38:08 UTC, 257.5 min, with ``9 passed, 0 failed`` and ``SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. A scratch detailed route on 6 threads (runs record ``15_clock_spread_after_routing``) and a CI dry run shared the machine for part of it, which changed the times, not the results.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figure
   * - synthesis to ``2_4_pdn``
     - 10:23:19
     - 
   * - ``3_1_global_place`` to ``3_3_detail_place``
     - 10:32:12
     - 4 port buffers moved to their pins
   * - ``4_1_cts``, ``4_2_balance``, ``4_3_cts_repair``
     - 10:46:26
     - scan hops between clock leaves 5,846 before and 2,817 after the reorder; 6,535 hold buffers
   * - ``5_1_global_route``
     - 10:58:26
     - setup +0.27 ps, hold -19.56 ps (flow constraints, global-route parasitics)
   * - ``5_2_route``
     - 12:35:03
     - 0 markers after 91.2 min of routing on 8 threads, 867,135 um of wire
   * - ``5_3_eco``
     - 14:07:18
     - 220 hold buffers; ECO route 0 markers after 86.0 min, 867,656 um of wire
   * - ``5_4_vt_swap``, ``6_final``, GDS
     - 14:10:15
     - 7 cells swapped for setup (+4.95 to +13.04 ps), 3 drivers for slew (worst 303.1 ps)
   * - views, sign-off and the own checks, side by side
     - 14:38:08
     - ``SIGNOFF PASS rem: 27 passed``; 8 own checks passed

The databases through ``4_3_cts_repair`` are byte-identical to those of runs record ``13_release_1_0_rebuild``. From ``5_1_global_route`` on the files differ in bytes (the GDS carries its write date; the databases were compared only by size and by the figures read from them): the stage logs are the same apart from the folder name, and the routed, ECO, swapped and final databases and the GDS have the same sizes, and the same wire lengths, via counts and markers.

Sign-off and own checks
-----------------------

Every line of the sign-off log equals that of runs record ``13_release_1_0_rebuild`` apart from the folder name, and so does every figure of its ``report.json``. ``runs/signoff.csv``, which ``--record`` wrote again, is unchanged. ``lock`` is not applicable in the clone, where the locked originals do not stand beside it; ``signoff lock`` passes in the working checkout (``LOCK PASS``). The logs of all 8 own checks are the same apart from folder names and times. The figures of record 13 therefore stand for this build:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup, ``func``
     - +14.5 ps at SS, +110.0 ps at TT, +153.4 ps at FF; ``shift`` +757.8 ps at SS (first written here as +324.9 ps, which is the recovery slack of ``rst_n`` in ``shift``)
   * - hold, both modes
     - +3.4 ps at SS, +5.4 ps at TT, +1.8 ps at FF
   * - port registers against the mean, ``clk``
     - 42.6 ps at SS against 47.2 ps, 0 of 2,042 over
   * - clock-pin slew at TT, data slew at SS
     - 45.3 ps, 303.1 ps
   * - ``clk`` spread at SS and FF (``make clock-report``)
     - 108.1 ps (516.5 to 624.6 ps), 49.4 ps
   * - static IR drop at TT, planned M7 feed points
     - VDD 2.30% (16.1 mV), VSS 2.86% (20.0 mV); west region VDD 1.64%, VSS 2.42% (17.0 mV at the descriptor table macro)
   * - power at TT, workload; idle standard-cell power
     - 95.44 mW, of which standard cells 21.51 mW; idle 13.93%
   * - timing model against the block
     - within 4.1 ps at SS and 3.4 ps at FF at every port group; clock latency within 3.0 ps
   * - placed cells without taps
     - 61,135 (logic 44,336, clock tree 3,933, hold 6,777, port buffers 1,520, other repair 4,569)
   * - SLVT share, strap share, shapes above M7
     - 9.1%; M6 14.3%, M7 17.2%; none on 38 layers
   * - DRC, LVS, routing, electrical
     - pass

The west-region drop is read from the ir check's per-node voltages (``ir/VSS.voltage.csv``), the worst node with x below 72.16 um.

Release bars
------------

``signoff run signoff/rem.toml --release -j 8 --out build/signoff/release`` on the same build folder, after ``make signoff`` (14:44 to 15:15 UTC)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in the plain run, and ``record`` found all 24 figures equal to ``runs/signoff.csv``.

Open
----

- The ``clk`` spread is 108.1 ps at SS against the 60 ps aimed at; runs record ``15_clock_spread_after_routing`` finds its cause. The port window holds.
- 61,135 placed cells against the planned 48,000.
- Mutant 108 survives.
- Hold inside the block is thin (+1.8 ps at FF, +3.4 ps at SS).
