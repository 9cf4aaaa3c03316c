Release 1.2 build: a real rebuild miss, and the closing stage's hold repair
==========================================================================

The release build of 1.2 was started as a clean clone of 388ee1c with the lock beside it and an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, at 22:32:02 UTC, beside the fourth ECO run of runs record ``23_eco_desc_drop`` (8 threads) on the same 15-core machine. It did not reach sign-off: its closing stage stopped the build. This record gives the miss, the cause, the fix (9a3795a) and the same build resumed from its last routed stage with the fix. Release 1.2 is not released: the build below is not one run of one commit, and ``cells_added`` stays open (``signoff/pending``).

The route differed again
------------------------

Every stage up to ``4_2_balance`` wrote a database equal byte for byte to that of the 8-thread build of record 22 (the same commit's flow), and the logs of ``4_3_cts_repair`` and ``5_1_global_route`` equal record 22's but for folder names and run times. The detailed route did not: ``[INFO DRT-0186] Done with 38259 vertical wires in 12 frboxes and 66486 horizontal wires in 8 frboxes`` against ``38319`` and ``66374`` in record 22, at the same thread count on the same machine, with another 8-thread run beside it. So the detailed route is not repeatable at a fixed thread count here either. From there on the build followed the rebuild of 197decd that failed on another machine: the hold-phase route of changed nets stopped once with ``eco: eco_hold_route try 1 stopped with DRT-1231 on u_lane0.slot_data\[2\]\[17\]$_DFFE_PP_/D`` and passed on the second try, and the closing stage's check read the same miss on the same endpoint:

::

  close: round 0, 5_4_vt_swap
    func SS setup 3.27 0 hold 5.84 0
    func TT setup 106.93 0 hold 4.69 1
      TT hold 4.69 u_lane3.slot_data[3][36]$_DFFE_PP_/D from u_lane3.port_data[36]$_DFF_P_/QN
    func FF setup 157.29 0 hold -1.22 4
      FF hold -1.22 u_lane3.slot_data[3][36]$_DFFE_PP_/D from u_lane3.port_data[36]$_DFF_P_/QN
      FF hold 4.23 u_lane3.slot_data[1][36]$_DFFE_PP_/D from u_lane3.port_data[36]$_DFF_P_/QN
      FF hold 4.61 u_lane3.slot_data[0][36]$_DFFE_PP_/D from u_lane3.port_data[36]$_DFF_P_/QN
      FF hold 4.82 u_lane3.slot_data[5][36]$_DFFE_PP_/D from u_lane3.port_data[36]$_DFF_P_/QN

(``shift`` the same.)

The repair saw nothing
----------------------

Each of the three repair rounds printed the same lines and inserted nothing, and each route of changed nets had no net to route:

::

  close: before, setup 3.27 ps at SS, hold 5.84 / 4.69 / -1.22 ps at SS / TT / FF (flow constraints)
  [INFO RSZ-0046] Found 6 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -1.221 |  -1.221 | u_lane3.slot_data[3][36]$_DFFE_PP_/D
      final |       0 |       0 |            0 |    +0.0% |   8.253 |   0.000 | u_lane0.slot_data[4][83]$_DFFE_PP_/D
  eco: 0 changed nets, 0 wires removed
  close: after, setup 3.27 ps at SS, hold 8.25 / 11.66 / 8.64 ps at SS / TT / FF on estimates

and after the third: ``close: targets missed after 3 repair rounds; the database is not handed on``, ``make: *** [Makefile:282: signoff] Error 2``, at 00:42. The stage did what part A asks of it, not handing a miss on, but its repair could not mend a miss that the wires make.

Cause. ``repair_timing`` replaces the read SPEF with its own placement estimates for every net, so it repairs against estimates. Two scratch sessions on this build's ``5_4_vt_swap`` with its SPEF read -1.22 ps at FF before ``repair_timing -hold -hold_margin 8`` and +8.64 ps after it, with nothing inserted, both with and without ``global_route -start_incremental`` before it. The bad input of record 20 was made by threshold-voltage swaps, which estimates show, so it did not catch this. The same estimates are the likely reason why the setup repairs of record 23 read 13 ps better than once routed.

A third scratch session inserted delay cells by ``insert_buffer -load_pins`` in front of three of the lane 3 slot registers and timed them on the SPEF: the slacks at FF rose by 6.6 ps (HB1xp67, at ``slot_data[3][36]``), 14.5 ps (HB2xp67) and 30.5 ps (HB4xp67). The net that they split loses its extraction in the session (its other loads read 5.6 ps faster), so the cells' own delays are about that much larger.

Fix (9a3795a, ``flow/close.tcl``). The repair reads every endpoint under the 8 ps hold aim at SS, TT and FF on the extraction, with its setup slack at SS, before anything changes; it then puts the smallest delay cell whose least delay at FF (10, 16, 22 and 30 ps for HB1xp67 to HB4xp67) covers the miss and 2 ps in front of the endpoint, or a chain of at most three, and none where setup at SS, taken as twice that delay, would fall under its 2 ps aim. ``repair_timing -hold`` is no longer used in this stage. Setup is still repaired by swaps, and sized and buffered only under zero.

The same build, resumed
-----------------------

The build folder was kept and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran again in the same clone at 9a3795a from 00:49. Every stage up to ``5_4_vt_swap`` was up to date by content; the closing stage ran again:

::

  close: before, setup 3.27 ps at SS, hold 5.84 / 4.69 / -1.22 ps at SS / TT / FF (flow constraints)
  close: 6 hold misses under 8.0 ps, 6 delay cells inserted, 0 left
  close: round 1, 5_5_close_1
    func SS setup 3.27 0 hold 8.25 0
    func TT setup 106.93 0 hold 11.66 0
    func FF setup 157.29 0 hold 8.64 0
  close: targets met after 1 repair rounds

The six cells are an HB2xp67 in front of ``u_lane3.slot_data[3][36]`` and an HB1xp67 in front of each of the other five slot registers of bit 36 of lane 3 (``close_hold_017118`` to ``close_hold_017123``). The route of changed nets took 11.2 min.

The ECO on that base
--------------------

``make signoff`` went on to the ECO (``flow/eco.mk``) on this base, from 01:06:06 (the base's GDS) to the ECO's GDS at 01:43:29, 37.4 min, with a clean build of 9a3795a running beside it (below). The import created the same 184 cells (19 registers, the clock gate, 78 of the correction, 86 of the cones), renamed 2,083 registers and swept none; the edits inserted 19 hold cells and changed 327 nets; the route of changed nets took 13.1 min.

.. list-table::
   :header-rows: 1

   * - closing round
     - setup at SS
     - hold at SS / TT / FF
     - repair
   * - 0 (``7_1_apply``)
     - +0.50 ps, ``u_csr.core_rdata[7]`` (the corrected read path)
     - **+4.50** / +11.66 / +6.23 ps, ``u_desc_table.bitmap_mask[0][36]`` at SS
     - 8 cells swapped to SLVT, setup +3.57 ps; 2 hold misses under 8 ps, 2 delay cells
   * - 1 (``5_5_close_1``)
     - +3.57 ps (``_75704_/ENA``, finding F3)
     - +8.25 / +11.66 / +8.64 ps
     - targets met

The route of round 1 took 12.5 min. Nothing was sized or buffered for setup in any round of the base or the ECO.

Sign-off
--------

Both configurations and the 16 own checks ran side by side from 01:43 and ended at 02:26 (43.0 min):

::

  SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        9 of 10 items passed, 0 s
          fail cells_added: 2288 (at most 600) [open: ...]
  SIGNOFF OPEN rem_eco1 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
  18 passed, 0 failed

The last line counted ``SIGNOFF OPEN`` as a pass, because the command exits 0 on it. The sign-off steps of ``make signoff`` now pass on ``SIGNOFF PASS`` alone (``Makefile``, ``signoff_step``); the gate, run through ``flow/ci_steps.py`` on this build's two logs, failed on the ``rem_eco1`` log and passed on the ``rem`` log. Counted so, this build gives 17 passed and 1 failed. ``record`` is not applicable in a ``--record`` run; the rows it wrote are in ``runs/signoff.csv``. ``signoff run ... --release`` then ran on this build for both configurations, side by side, from 02:32 (the build is not one run of one commit, so this is no release):

::

  SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  goals        9 of 10 items passed, 0 s
          fail cells_added: 2288 (at most 600) [open: ...]
  SIGNOFF FAIL rem_eco1 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

``--release`` takes an open item as a failure, so the ECO's ``--release`` fails while ``cells_added`` stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``rem``)
     - ECO (``rem_eco1``)
   * - setup at SS / TT / FF, ``func``
     - +3.41 / +107.0 / +156.8 ps
     - +2.41 / +107.1 / +157.1 ps
   * - setup at SS, ``shift``
     - +733.5 ps
     - +733.9 ps
   * - hold at SS / TT / FF, both modes
     - +8.25 / +11.66 / +8.64 ps
     - +8.25 / +11.66 / +8.64 ps
   * - worst setup path at SS
     - ``tx0_tready`` to ``_75704_/ENA`` (F3)
     - the same
   * - port window at SS / TT / FF
     - 43.7 / 29.3 / 24.6 ps
     - 43.8 / 29.4 / 24.5 ps
   * - clock-pin slew at TT, data slew at SS
     - 47.3 ps, 300.8 ps
     - 47.2 ps, 300.8 ps
   * - static drop VDD / VSS
     - 2.31% / 2.70%
     - 2.31% / 2.70%
   * - power at TT, workload
     - 95.01 mW
     - 95.03 mW
   * - wire
     - 858,668 um
     - 860,767 um
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``, ``nets_rerouted``
     - 
     - 2,288 (2,083 renamed registers, 184 from the import, 21 hold cells), 2,083, 7, 0, 515
   * - ``frozen``
     - 
     - 7 of 7: ports, pins, pin order, outline, placement and clock tree unchanged but for the listed exceptions
   * - idle standard-cell power (``make idle-power``)
     - 13.00% (2.742 of 21.09 mW)
     - 13.00% (2.743 of 21.10 mW)
   * - SLVT share (``make slvt-share``)
     - 9.0% of 59,161 cells
     - 9.1% of 59,366 cells
   * - timing model (``make views-checks``)
     - within 5 ps; ``csr_clk`` latency +4.8 ps at FF
     - the same
   * - ``clk`` registers at SS, min / mean / max (``make clock-report``)
     - 405.3 / 449.0 / 478.8 ps
     - 405.3 / 449.1 / 517.4 ps
   * - 17 chains shifted, four-state, strap share, no shape above M7
     - pass
     - pass

The ECO's latest register arrival at SS, 517.4 ps, is its new registers behind the new gate (review finding E12); at FF the latest stays 300.6 ps. The six delay cells of the base's closing stage count under "other" in ``make clock-report``, which counts hold buffers by the name ``hold*``.

The ten worst ``clk`` paths at SS (setup) and FF (hold), by the closing stage's check, before and after its repair of the base and after the ECO's (finding F3):

.. literalinclude:: 24_release_1_2.paths.txt

A clean build of 9a3795a
------------------------

A second clone of 9a3795a with an empty build folder started ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 00:56, beside the resumed build, with its out-of-memory score raised so that it, not the release build, would be the one stopped. It was: its detailed route was killed by the out-of-memory killer in its second optimization pass at 01:46, while the release build ran two sign-offs and 16 own checks. A clean ``make signoff`` of the fixed flow has therefore not run.

The timing model's ``csr_clk`` latency
--------------------------------------

The 4-thread build of runs record 22 failed ``make model-check`` by 0.1 ps on the ``csr_clk`` latency at FF (5.1 ps against 5.0). In its database the ``csr_clk`` pin, at x 61.6 um on the south edge, drives a net of two loads: a balance cell 60 um north and the tree's root buffer ``clkbuf_0_csr_clk`` 111 um north. The Liberty model lumps that net's 21.9 fF into the pin's capacitance, so the constraints' ``BUFx4`` driver in front of the model drives it without the wire's resistance, and the model's tree path from the pin holds the wire's delay again: the model is later than the block by 3.2 to 5.1 ps in every build so far. A transition on ``csr_clk`` in ``flow/views_model.sdc`` made it worse: a scratch model of that database with 36.8 ps at FF read 117.4 ps against 115.3. The cause is in the layout, and the fix for a later base is a root buffer at the pin, as ``clk`` has; on this base it stays within 5 ps by 0.1 to 0.2 ps in the builds of records 22 (8 threads) and 24, and over it by 0.1 ps in record 22's 4-thread build.
