Clock tree balance
==================

In the first full pass the ``clk`` registers arrived over 177 ps at SS and 108 ps at FF, and that spread cost most of the hold buffers and every hold, port-window and slew miss of ``runs/06_first_full_pass``. These runs found the cause and replaced the patched tree by a balance step of its own. Each was judged on the placed database after the tree, with placement parasitics and clock nets estimated on M5, before any routing.

Cause
-----

A scratch script walked the final tree of run 06 from the clock pin, gave every register the gate it hangs below, and compared the arrivals of the groups with the arrivals inside them (global-route estimates, SS):

.. list-table::
   :header-rows: 1

   * - measure over the 14,537 ``clk`` sinks
     - ps
   * - standard deviation of the group means around the overall mean (237 groups)
     - 39.0
   * - standard deviation inside the groups
     - 4.3
   * - ungated registers, spread inside the group
     - 122

The tree builder builds each gate's subtree well and balances the subtrees against each other coarsely, by chains of BUFx12 in front of the earlier ones. The flow then took buffers back out of the chain in front of the ungated registers, which left those 929 registers spread over 122 ps, with single registers such as ``u_lane2.symL_ready`` hung on an upper net of the tree, 110 ps ahead of the rest. Without its chains the tree's groups spread from 269 to 593 ps, and they have 1 to 257 registers each.

Fix
---

The tree builder still builds the subtrees. ``flow/cts_balance.tcl`` then, in a session of its own, takes out the builder's 172 delay buffers and balances the tree group by group with ``flow/clock_balance.tcl``:

- leaves of a group that lie well after its 90th percentile are split into clusters of six sinks within 15 um, each on a new BUFx4 one level up, and every leaf earlier than that percentile gets BUFx2 delay in front of its buffer;
- the 14 root gates are brought to one arrival by delay in front of their clock pins;
- every group is then brought to one target, the latest group of 16 sinks or more, by BUFx2 chains placed as high in the tree as they serve; below a root gate the chain sits just after the gate and ends in a BUFx12, so it runs only while the gate is open.

Each sink is aimed with its planned offset: input port registers 18 ps early, because input hold counts from the mean arrival with a minimum delay of zero, and macros 80 ps ahead of their driving registers, for their 50 ps hold time. The macro buffers now hang on the gate output itself, so that the macros start early and are delayed to their offset. The root gates are sized ICGx4, since an ICGx1 drove its subtree with 88 ps of slew at SS.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - tree
     - spread SS (ps)
     - spread FF (ps)
     - port registers, worst offset
     - note
   * - run 06 (global-route estimates)
     - 177
     - 108
     - -84 ps at SS
     - 14,825 hold buffers after the tree
   * - balance at SS, no offsets
     - 59
     - 53
     - not measured
     - hold before repair -79 ps at the ``u_lane`` input registers
   * - with port and macro offsets, aimed at SS
     - 66
     - 47
     - +44 ps at FF (``u_lane3.port_data[37]``)
     - the west-edge leaves are wire-heavy and land late at FF
   * - aimed at the mean of SS and scaled FF, ports 30 ps early
     - 79
     - 41
     - -48.4 ps at SS, 40 registers outside the window
     - ports too early at SS; the offset is now 18 ps
   * - delay below every gate
     - not measured
     - not measured
     - not measured
     - setup -406 ps from ``tx1_tready`` to the enable of an inferred gate clocked 400 ps early; only root gates get their delay below
   * - delay below root gates through a BUFx2
     - 135
     - not measured
     - -37.5 ps at SS
     - the BUFx2 that took over a grid gate's load made the grid branches 40 to 100 ps late; that buffer is now a BUFx12
   * - the flow as committed (2a390b7), ``build/rem/4_2_balance.odb``
     - 56.1
     - 34.9
     - +28.4 ps at SS, +15.2 ps at FF, none outside
     - macros 62 to 101 ps ahead of their drivers at SS and 34 to 56 ps at FF

Balancing at one corner leaves the other one spread, because branches with long wires slow down less from SS to FF than chains of cells. The balance therefore judges each sink by the mean of its SS arrival and its FF arrival scaled by the ratio of the two corners' mean insertion delays (1.65 to 1.69 in these runs).

Two runs of the balance inside the tree stage's session stopped in a later command with errors on strings of the script itself (``f_connect is not the name of a scene`` for ``-corner fast``, and ``EST-0003`` on ``estimate_parasitics -placement``), after the database had been saved. Both came after many cells had been taken out and put in under the tree builder's live state; the balance now runs in its own stage, started from the saved tree.

Hold repair after the tree
--------------------------

The margin of hold repair after the tree was measured on run 06, by comparing each endpoint's hold slack at the repaired tree (placement parasitics) with sign-off's extraction of the final database, over the 19,848 endpoints whose slack was under 40 ps after the tree:

::

    routed - placed hold slack: mean +0.4 ps, median -0.0 ps, 5th percentile -7.9 ps, 1st percentile -13.4 ps

The margin is now 15 ps (it was 30), and what routing leaves goes to the hold ECO after routing. One call of ``repair_timing -hold`` stopped with ``RSZ-0064`` at -53 ps on the input registers while a second call on the same database went on to +15 ps, so the stage repeats the repair while it gains.

The flow as committed
---------------------

``make final NUM_CORES=8`` with the scripts of 2a390b7 gave, with the clock report on placement estimates (``make clock-report DB=...``):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree builder
     - 14 root gates in the corridor, 9 macro buffers, 172 delay buffers (taken out again by the balance)
   * - balance
     - 98 BUFx2 at leaves, 27 in front of root gates (root gates from 199 to 263 ps at first, 243 to 269 ps after the first pass), 958 in groups and 3 in the csr_clk tree; target 589.4 ps; ``clk`` registers 567.8 to 623.9 ps at SS (mean 595.5) and 340.8 to 375.7 ps at FF
   * - repair
     - setup +1.65 ps; hold -39.4 ps after the first call, +15.0 ps after the second; +11.5 ps after legalization
   * - global route
     - no overflow; setup -0.45 ps and hold -12.7 ps on global-route parasitics after repair
   * - detailed route
     - 196 markers after the 16th iteration and 1,078 after the 17th; stopped there after about 150 minutes, with the machine shared, to make room for CI. Not finished. The pilot of runs record 08 had no marker left after 82 minutes. One difference not yet checked: the balance puts each root gate's whole chain at the gate's own location, so up to a dozen buffers are legalized around one spot of the corridor.

After the repair the clock report counts these placed cells:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - logic (synthesized cells, scan flops included)
     - 44,353
   * - clock tree (1,944 of the builder, 990 dummy loads, 1,086 of the balance)
     - 4,020
   * - hold buffers
     - 16,759
   * - port buffers
     - 1,520
   * - other repair
     - 3,988
   * - taps
     - 9,001
   * - total without taps
     - 70,640, 147% of the 48,000 planned

The same count on the repaired tree of run 06 gives 22,832 hold buffers. The record of run 06 gave 14,825, the sum that ``repair_timing`` prints, which counts repaired endpoints rather than cells; the clock report counts instances. The hold buffers are still far from the low thousands. Walking back from each one to its source:

.. list-table::
   :header-rows: 1

   * - the path that the hold buffer delays starts at
     - hold buffers
   * - an input port
     - 5,377
   * - a scan flop output, directly or through buffers (mostly the scan-in of the next flop in the chain)
     - 8,988
   * - an inverter (mostly the chain's output inversion)
     - 1,748
   * - other logic
     - 646

Each of the 783 stream inputs takes about seven buffers: the input delay counts from the mean arrival at the early derate and the register is timed at the late one, so 10% of the insertion delay (about 35 ps at FF) stands against the input before the hold time, the 8 ps uncertainty and the 15 ps margin. The scan chains hop from flop to flop without logic, and neighbours in a chain sit on different leaves. Ordering each chain by leaf, so that neighbours share their clock path up to the leaf and the common path is credited, is the next step; a smaller insertion delay would shrink both.
