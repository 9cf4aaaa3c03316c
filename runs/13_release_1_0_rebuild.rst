Release 1.0, rebuilt with port buffers and scan order
=====================================================

Release 1.0 is rebuilt from a clean clone with an empty build folder under ``/var/cache``, with the two flow changes of runs record ``11_model_port_buffers_scan_order`` in the stages: port buffers moved to their pins in ``3_3_detail_place`` and the scan chains regrouped by clock leaf in ``4_3_cts_repair``. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran three times in that build folder, each time from a commit that changed only a later stage:

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - ran
     - ended
   * - 1
     - 705a37a
     - every stage from synthesis to ``5_2_route.spef`` (04:00 to 06:09 UTC)
     - ``openroad`` stopped with signal 11 in the ECO's setup repair
   * - 2
     - f137c84 (ECO without buffer removal)
     - stages up to ``5_2_route.spef`` up to date, then the ECO, its route, the VT swap, ``final``, the views, sign-off and the own checks (06:25 to 08:46)
     - ``SIGNOFF FAIL``: one pin 0.2 ps over the slew limit; own checks 8 passed
   * - 3
     - a759aa8 (VT swap also for slew)
     - stages up to ``5_3_eco.spef`` up to date, then the VT swap, ``final``, the views, sign-off and the own checks
     - ``SIGNOFF PASS rem: 27 passed``; own checks 8 passed; closing count ``9 passed, 0 failed``

Each stage is rerun when the content of its inputs changes (``.sha256`` beside each database), and the stages that reported up to date have inputs byte-identical to those of the pass that built them. The release is still not one uninterrupted ``make signoff``.

Flow, pass 1
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ``3_3_detail_place``
     - 4 port buffers moved to their pins (``scan_en``, ``test_mode``, ``tx0_tready``, ``tx_start``); setup +29.94 ps at SS, hold -12.86 ps before the tree (flow constraints, placement parasitics)
   * - ``4_3_cts_repair``
     - scan hops between clock leaves 5,846 before and 2,817 after the reorder, 57 buffers left without loads removed; 6,535 hold buffers; setup -3.03 ps, hold +9.30 ps (placement parasitics)
   * - ``5_1_global_route``
     - setup +0.27 ps at SS, hold -19.56 ps, no overflow, design area 33,533 um2
   * - ``5_2_route``
     - 0 markers after 93.5 min on 8 threads, 867,135 um of wire
   * - ``5_2_route.spef``
     - setup -16.19 ps at SS (4 endpoints), hold -29.96 ps (flow constraints, extracted)

These equal the scratch copy of runs record ``11_model_port_buffers_scan_order`` at every stage that both ran (6 threads there).

ECO crash
---------

The ECO's setup repair stopped in its first move::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place7824/Y
    Signal 11 received
    ...
    rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    rsz::BaseMove::estimatedSlackOK(...)
    rsz::UnbufferMove::doMove(...)

Removing a buffer on a routed block also takes out routed wire, which the ECO means to keep, so ``flow/eco.tcl`` now repairs setup with ``-skip_buffer_removal``. Pass 2 then repaired the 4 setup endpoints with 10 resized cells, 6 buffers, 3 clones and 3 pin swaps (setup +5.56 ps), and hold with 220 buffers (+10.05 ps), all on extracted parasitics before routing again. The ECO route of the whole block from its guides ended with 0 markers and 0 antenna violations after 88.8 min (867,656 um of wire). Extracted again, setup read +4.95 ps at SS and hold +5.89 ps at FF; the VT swap put 7 cells of the worst setup paths on SLVT and took setup to +13.04 ps.

Slew miss
---------

Sign-off of pass 2 read ``SIGNOFF FAIL rem (not signed off): 26 passed; failed: electrical``, on one pin in both modes::

    fail slew/func/SS: 1 pins over; worst u_pilot_stage.slot_data[0][76]$_DFFE_PP_/SI 0.3202 ns (at most 0.32)

The flow's own timing on the same database read the same 320.20 ps (``report_check_types -max_slew``). The reorder puts that flop behind ``u_csr.cfg1[0][264]``, an ``SDFHx1_ASAP7_75t_L`` 92.6 um away whose inverted output also drives two gates beside it; placement estimates kept the net inside the 20% margin of ``repair_design``, and the routed net did not. ``flow/vt_swap.tcl`` now also moves the driver of every input pin within 5% of the limit at SS to its SLVT twin, flops included, which needs no new wire. In pass 3 it swapped 3 drivers (the flop above, ``u_expander.bm_rdata[16]`` in front of another scan hop, and buffer ``place5957``); the worst slew left was 303.1 ps, and hold in the flow's timing went from +5.89 to +3.42 ps at SS (+4.29 ps at FF).

Pass 2 figures
--------------

Everything else passed in pass 2: setup +14.5 ps at SS, +110.0 ps at TT, +153.4 ps at FF in ``func`` and +757.8 ps at SS in ``shift`` (first written here as +324.9 ps, which is its recovery slack); hold +5.9 ps at SS, +5.4 ps at TT, +1.8 ps at FF; port registers 42.6 ps from the mean at worst against 47.2 ps; clock-pin slew 45.3 ps; IR drop VDD 2.30% and VSS 2.86%; DRC, LVS and routing clean. The closing count: ``8 passed, 1 failed``, the failed step being sign-off; ``views-checks`` passed, with every port group of the timing model within 5 ps of the block.

Sign-off, pass 3
----------------

``SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (34 min on 8 threads, 08:38 to 09:15 UTC). ``lock`` is not applicable because the locked originals do not stand beside the clone; ``signoff lock`` passes in the working checkout of the same commit. The closing count of ``make signoff``: ``9 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - from
   * - setup at SS, ``func``
     - +14.5 ps (``tx1_tready`` to the enable of clock gate ``_75695_``)
     - sign-off
   * - setup at TT and FF, ``func``
     - +110.0 ps, +153.4 ps
     - sign-off
   * - setup at SS, ``shift``
     - +757.8 ps (first written as +324.9 ps, the recovery slack)
     - sign-off
   * - hold, both modes
     - +3.4 ps at SS (``u_expander.bm_rdata[16]`` to the scan input of ``u_lane2.slot_data[5][72]``, a hop whose driver the slew swap moved to SLVT), +5.4 ps at TT, +1.8 ps at FF (``pil_data[228]`` to ``u_pilot_stage.port_data[228]``)
     - sign-off
   * - data slew at SS, 320 ps
     - 303.1 ps (``u_lane2.slot_data[4][101]`` scan input), 0 pins over
     - sign-off
   * - port registers against the mean, ``clk``, 47.15 ps
     - 42.6 ps at SS, 24.4 ps at TT, 20.7 ps at FF; 0 of 2,042 over
     - sign-off
   * - clock-pin slew at TT, 60 ps
     - 45.3 ps (``u_csr.cfg2[0][97]``), 0 of 14,537 pins over
     - sign-off
   * - static IR drop, workload, planned M7 feed points
     - VDD 2.30% (16.1 mV), VSS 2.86% (20.0 mV, at 148.9, 84.2 um, the lane 1 channel at the corridor)
     - sign-off
   * - power at TT, workload
     - 95.44 mW, of which SRAM macros 73.94 mW (estimate) and standard cells 21.51 mW
     - sign-off, ``make idle-power``
   * - idle standard-cell power
     - 2.996 of 21.51 mW, 13.93% (limit 15%)
     - ``make idle-power``
   * - bench
     - cell-symbol in 821 cycles, out 819, start latency 2 (4 positions)
     - sign-off
   * - SLVT share
     - 9.1% of 61,135 cells
     - ``make slvt-share``
   * - shapes above M7
     - none; 40,658,814 shapes on 38 layers
     - ``make gds-layers``
   * - strap share of the tracks
     - M6 14.3%; M7 17.2% over the core, 25.6% west, 14.7% over the macro field
     - ``make strap-share``
   * - wire
     - 867,656 um, 765,962 vias
     - sign-off
   * - DRC, LVS, routing, electrical
     - pass (DRC on 139 of 693 windows, as sign-off draws them)
     - sign-off
   * - mutants
     - pass; mutant 108 survives (listed in the README)
     - sign-off
   * - timing model
     - every port group within 4.1 ps at SS and 3.4 ps at FF (register-port inputs at SS: -4.0 ps setup, +4.1 ps hold); clock latency within 3.0 ps
     - ``make model-check``
   * - abstract
     - pass, 1,527 signal pins on their planned edges and layers
     - ``make lef-check``
   * - four-state, scan shift
     - pass; 17 chains, 14,533 scan flops, shifted with no mismatch
     - ``make four-state``, ``make scan-shift``

``runs/signoff.csv`` is renewed from this pass (``--record``). ``routed.png`` and ``clock_tree.png`` are drawn from its ``6_final.odb`` (``make picture clock-picture``).

Release bars
------------

With ``signoff/pending`` empty at a759aa8, ``signoff run signoff/rem.toml --release -j 6 --out build/signoff/release`` ran on the same build folder (08:47 to 09:30 UTC, beside the own checks of pass 3)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check and figure equals that of the plain run; the release bars add ``record``, the comparison of the run's figures with ``runs/signoff.csv`` as pass 3 wrote it.

Open
----

- Release 1.0 is three ``make signoff`` passes in one clean build folder, not one uninterrupted run; each stage that reported up to date had byte-identical inputs and the thread count was 8 throughout.
- The ``clk`` spread is 108.1 ps at SS against the plan's 60 ps; the port window holds.
- 61,135 placed cells against the planned 48,000.
- Mutant 108 survives.

Clock tree
----------

The tree is rebuilt from the new placement, and its spread at SS opened against the first release build (runs record ``12_release_1_0``), while every port register stays inside its window (``make clock-report``, pass 3):

.. list-table::
   :header-rows: 1

   * - figure
     - ``12_release_1_0``
     - this record
   * - ``clk`` registers at SS
     - 533.0 to 616.5 ps, spread 83.5 ps
     - 516.5 to 624.6 ps, spread 108.1 ps
   * - ``clk`` registers at FF
     - 317.8 to 368.4 ps, spread 50.5 ps
     - 313.3 to 362.7 ps, spread 49.4 ps
   * - earliest group at SS (``u_gate_front``, mean)
     - 555.3 ps
     - 546.7 ps
   * - latest register at SS
     - 616.5 ps (inferred gates off the root)
     - 624.6 ps (inferred gates off the root)
   * - worst port register against the mean at SS (window 47.2 ps)
     - +35.8 ps
     - +42.6 ps (``tx0_tready``), 0 of 2,015 outside; +20.7 ps at FF
   * - hold cells
     - 8,545
     - 6,777
   * - placed cells without taps
     - 62,401
     - 61,135

The group means at SS lie from 546.7 ps (``u_gate_front``, whose input port registers are aimed 18 ps ahead of the others by ``flow/cts_balance.tcl``) to 598.0 ps (``u_gate_read2``). Inside the groups the registers spread by up to 60.8 ps (inferred gates off the root) and 58.2 ps (ungated); the balance evens out group means, not the registers inside a group.

Cells
-----

``make clock-report``, pass 3: 61,135 placed standard cells without taps against the planned 48,000 (127%): logic 44,336 (scan flops included), clock tree 3,933, hold 6,777, port buffers 1,520, other repair 4,569; taps 9,001. The scan reorder took the hold cells from 8,545 in the first release build to 6,777 (the repair after the tree reported 6,535 inserted and the ECO 220), and the logic and clock-tree counts are unchanged.
