The descriptor drop ECO on the routed base
==========================================

Part of release 1.2. The ECO of ``DESC_DROP`` (``eco/desc_drop.patch``, ``flow/eco.mk``, ``signoff/rem_eco1.toml``) ran four times on the routed base of the 8-thread build of runs record ``22_closure_two_builds``, in that build's clone, with ``make eco-signoff NUM_CORES=8`` (the second and third with ``SIGNOFF_ARGS=--record``). The runs shared the machine with the 4-thread build of that record and, the first, with the base's ``--release`` run, so their times are upper bounds. Nothing here is a release figure: release 1.2 is one ``make signoff`` from a clean checkout, which has not run yet.

Before these runs, the attempts at the cell target were made on the release 1.1 database (runs record ``21_eco_import_trials``, and scratch runs of sign-off's ``frozen``, ``equiv`` and ``rtl`` on placed databases):

.. list-table::
   :header-rows: 1

   * - attempt
     - names of the configuration registers
     - ``equiv``
     - ``rtl``
     - ``cells_added``
   * - cones of the patched netlist, banks as memories
     - the base's
     - pass
     - fail, 1,258 registers
     - not run
   * - cones of the patched netlist, banks packed
     - renamed in place (2,083)
     - pass
     - pass
     - 3,204 (placed database; 1,069 copied cells)
   * - the base database unchanged, banks packed
     - the base's
     - not run
     - fail, 358 registers: the 33 of the read path, and 325 in the prefix stage and the lanes, which the patch does not change
     - 
   * - correction of the read path (``eco/desc_drop_fix.sv``), banks packed
     - renamed in place (2,083)
     - pass (62 s)
     - pass (156 s)
     - 2,293: 2,083 renamed, 184 created, 26 hold cells (placed database)

So the comparison with the RTL passes only with the configuration registers under the names that synthesis and sign-off's elaboration give the patched RTL, and sign-off counts a register renamed in place as removed and added, although it keeps its master, place and wires. ``[frozen]``'s ``except`` allows the changes but does not take them out of the figures (tried with ``except = ["u_csr.cfg*"]``: still 3,204).

Stage times
-----------

Clock times (UTC) at which each stage's output was written. Run 1 started from the patched copy; runs 2 and 3 reused its synthesis and started from the import and from the edits. Every route was of changed nets only; no run fell back to a route of the whole block, and the ECO's ``6_final`` stage stops if one does: its check, run alone on a scratch folder holding such a log, printed ``eco: the whole block was routed`` and exited 1, and passed on one without.

.. list-table::
   :header-rows: 1

   * - stage
     - run 1
     - run 2
     - run 3
   * - start
     - 18:24:42
     - 19:20:45
     - 20:39:07
   * - patched copy, synthesis (``1_synth.v``), correction (``fix.v``)
     - 18:25:46
     - (run 1's)
     - (run 1's)
   * - import (``7_0_edits.tcl``)
     - 18:26:18
     - 19:21:19
     - (run 2's)
   * - edits, legalization, hold (``7_1_apply_place``)
     - 18:27:38
     - 19:22:35
     - 20:40:31
   * - route of changed nets (``7_1_apply``)
     - 18:40:53
     - 19:32:55
     - 20:50:59
   * - closing stage (``5_5_close``)
     - 18:43:15, round 0
     - 20:02:59, 2 rounds
     - 21:22:27, 2 rounds
   * - fill, GDS
     - 18:44:02
     - 20:03:47
     - 21:23:15
   * - routed base to GDS
     - 19.3 min
     - 43.0 min (from the import)
     - 44.1 min (from the edits)

The ECO's synthesis took 1.0 min, the import 0.5 min, each route of changed nets 10 to 13 min and each closing round about 14 min, on a machine shared with other runs.

The correction
--------------

The import's check of ``eco/desc_drop_fix.sv`` against the patched netlist failed twice on the correction's own first drafts, which is its seen failure on a bad input: ``fix: rdata_next[0] differs from the patched next state of u_csr.core_rdata[0]$_DFFE_PP_ on 36 patterns`` (a read was decoded from ``cmd_we_n`` low, a write), and ``fix: err_next differs ... of u_csr.core_err$_DFFE_PP_ on 2 patterns`` (a read of an unmapped address sets the error in the base, so a read of 0x004 had to clear it too). The correction as committed passes: ``fix: 78 cells from build/eco1/fix.v give the patched next state of 33 registers on every pattern (74 register loads changed); 33 changed endpoints taken, 0 left to their cones``.

First run
---------

Started 18:24:42 UTC, GDS at 18:44:02 (19.3 min). The import created 184 cells (78 of the correction, 19 registers, the clock gate and 86 of the record's cones), swept none, and renamed 2,083 registers; the edits inserted 26 hold cells, 336 nets changed, one route of changed nets (13.3 min, no ``DRT-1231``), and the closing stage met its targets in round 0: setup +1.75 ps at SS, hold +8.03, +11.82 and +8.96 ps at SS, TT and FF in both modes. Sign-off (33.6 min):

::

  FAIL  frozen       4 of 7 items passed, 253 s
          fail listed: 2299 frozen.except names that match no change: _60828_, _60827_, ...
  FAIL  clocks       14 of 16 items passed, 1849 s
          fail slew/func/TT: 99.92 ps (at most 60), u_desc_table.drop_index[0]$_SDFFCE_PP0P_/CLK; 13 of 14556 pins over
  FAIL  goals        9 of 10 items passed, 0 s
          fail cells_added: 2293 (at most 600)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rem_eco1: run once with --record, and commit it
  SIGNOFF FAIL rem_eco1 (not signed off): 25 passed; failed: frozen, clocks, goals, record

``equiv``, ``rtl``, ``gatesim``, ``bench``, ``mutants``, ``lvs``, ``drc``, ``routing``, ``ir``, ``power`` and ``slack`` passed (setup +0.27 ps at SS on ``tx0_tready`` to ``_75704_/ENA``, hold +8.0, +11.8 and +9.0 ps), and all eight own checks passed on the ECO database. ``nets_rerouted`` was 533. Causes and fixes:

- ``frozen``: the exceptions were still those of the release 1.1 trial. Regenerated from this run's import report (``make eco-frozen``): no base cell swept, 2,083 registers renamed, 20 new clock sinks.
- ``clocks``: the new clock gate was synthesis's ICGx1 and drives its 13 registers without a tree. New clock gates are now ICGx4, as the tree's root gates.
- ``record``: the ECO had no row in ``runs/signoff.csv``; the second run records one.
- ``goals``: ``cells_added`` is 2,293 against 600, 2,083 of them the renamed registers (above).

Second run
----------

Started 19:20:45 UTC (from the import, with the ICGx4 gate), GDS at 20:03:47 (43.0 min). The import gave the same 184 cells and 2,083 renames; the edits inserted 20 hold cells and changed 330 nets; one route of changed nets (10.3 min).

.. list-table::
   :header-rows: 1

   * - closing round
     - setup at SS
     - hold at SS / TT / FF
     - repair
   * - 0 (``7_1_apply``)
     - +1.76 ps
     - +8.13 / +12.03 / **+4.79** ps, 2 endpoints: ``u_desc_table.drop_cell[2]`` and ``drop_index[4]``, new registers
     - setup repaired to +13.43 ps on estimates (it stood under the 2 ps aim), 3 cells resized, 2 hold cells
   * - 1 (``5_5_close_1``)
     - **-3.87 ps**, 3 endpoints: ``_75704_/ENA`` and two ``u_reader.g_layer[0].port_data`` from ``tx0_tready``
     - +8.12 / +13.02 / +8.96 ps
     - setup repaired to +13.42 ps on estimates
   * - 2 (``5_5_close_2``)
     - +0.38 ps
     - +8.12 / +13.02 / +8.96 ps
     - targets met

Sign-off (33.6 min): ``SIGNOFF FAIL rem_eco1 (not signed off): 26 passed; failed: slack, goals``, with

::

  FAIL  slack        41 of 42 items passed, 1037 s
          fail setup/func/SS: -3.4e-05 ns (at least 0), tx0_tready to _75704_/ENA; 1 of 31692 endpoints miss, by 3.4e-05 ns in all
  FAIL  goals        9 of 10 items passed, 0 s
          fail cells_added: 2289 (at most 600)

``frozen`` (7 of 7) and ``clocks`` (16 of 16, clock-pin slew 46.4 ps at TT) passed with the two fixes, and so did every other check; the eight own checks passed on the ECO database (idle power 13.05%, SLVT 9.1% of 59,158 cells, the 17 chains shifted). Hold at sign-off was +8.1, +13.0 and +9.0 ps at SS, TT and FF, the port window 42.4 ps at SS. Figures: ``cells_added`` 2,289, ``cells_removed`` 2,083 (the renamed registers), ``cells_resized`` 3, ``cells_moved`` 0, ``nets_rerouted`` 541.

The miss is the reader's enable path of finding F3, which the base passes by +1.76 ps. In round 0 setup stood at +1.76 ps, under the repair's 2 ps aim, so the round that the two hold misses started also sized and buffered that path; on estimates it read +13.4 ps, once routed -3.87 ps, and the next round left +0.38 ps, which sign-off read 0.41 ps lower. Sign-off and the closing stage extract separately and pick the register nearest the mean arrival as the port budgets' reference each on its own extraction; on this path they differed by 0.10 ps in the base and by 1.48 ps in the first run. Fix: the hold of the new paths is repaired at a 12 ps margin in ``flow/eco_apply.tcl`` in place of 8, so that the closing stage finds nothing to repair and leaves the path as the base has it.

Third run
---------

Started 20:39:07 UTC (from the edits, with the 12 ps hold margin), GDS at 21:23:15 (44.1 min). The repair of hold before the route inserted 190 hold cells, not 20: it covers every endpoint under its margin, and the base has many between +8 and +12 ps at FF. 658 nets changed; one route of changed nets (10.5 min).

.. list-table::
   :header-rows: 1

   * - closing round
     - setup at SS
     - hold at SS / FF
     - repair
   * - 0 (``7_1_apply``)
     - **-1.01 ps**, 1 endpoint: ``u_csr.core_rdata[7]`` (the corrected read path)
     - +9.19 / +6.89 ps
     - 8 cells swapped to SLVT, setup +1.50 ps; then, under the 2 ps aim, sized and buffered to +14.68 ps on estimates
   * - 1 (``5_5_close_1``)
     - **-4.05 ps**, 4 endpoints from ``tx0_tready`` (``_75704_/ENA`` and three ``u_reader.g_layer[0].port_data``)
     - +9.19 / +6.90 ps
     - sized and buffered to +14.68 ps on estimates
   * - 2 (``5_5_close_2``)
     - +0.20 ps
     - +9.19 / +6.90 ps
     - targets met

So the larger hold margin did not keep the closing stage idle, and the same mechanism as in the second run repeated: any round that starts with setup between 0 and the repair's 2 ps aim sizes and buffers the F3 path, which gains 13 ps on estimates and loses 17 to 19 ps once routed. The fix belongs in the closing stage (``flow/close.tcl``), which the base shares: size and buffer only where setup is under its target, not under the aim, and judge the F3 path after its route. Made for the fourth run.

Sign-off of run 3 read setup 0.75 ps below the closing stage:

::

  FAIL  slack        41 of 42 items passed, 1052 s
          fail setup/func/SS: -0.000551 ns (at least 0), tx0_tready to _75704_/ENA; 2 of 31692 endpoints miss, by 0.000978 ns in all

``SIGNOFF FAIL rem_eco1 (not signed off): 26 passed; failed: slack, goals`` (33.4 min), ``cells_added`` 2,457, ``cells_resized`` 7, ``cells_moved`` 0, ``nets_rerouted`` 904; hold +9.2, +12.6 and +6.4 ps at SS, TT and FF; every other check and the eight own checks passed. Run 2 stays the better database.

Fourth run
----------

``flow/close.tcl`` now sizes and buffers setup only where the swaps leave it under zero, with pin swaps left out, and ``flow/eco_apply.tcl`` repairs the new paths' hold at 8 ps again, which placed 20 hold cells where 12 ps placed 190 (commit 388ee1c). Started 22:28:41 UTC in the same clone, with ``make eco-signoff NUM_CORES=8``, beside the clean build of runs record ``24_release_1_2``. The base's closing stage ran again for the changed script and met its targets in round 0 (22:30:34), so the base database was unchanged. The ECO reused run 1's synthesis and run 2's import (same inputs), and wrote its GDS at 22:59:49, 29.3 min after the base's closing stage.

.. list-table::
   :header-rows: 1

   * - closing round
     - setup at SS
     - hold at SS / TT / FF
     - repair
   * - 0 (``7_1_apply``, 22:42:09)
     - +1.76 ps
     - +8.13 / +12.03 / **+4.79** ps, the same 2 new registers as in run 2
     - no cell swapped; setup left as it stood (above zero); 2 hold cells
   * - 1 (``5_5_close_1``, 22:56:40)
     - +1.76 ps
     - +8.12 / +13.02 / +8.96 ps
     - targets met

The edits inserted 20 hold cells and changed 330 nets; the routes of changed nets took 10.4 and 10.5 min. Sign-off (38.8 min, beside the clean build's base):

::

  PASS  slack        42 of 42 items passed, 1223 s
  OPEN  goals        9 of 10 items passed, 0 s
          fail cells_added: 2289 (at most 600) [open: 2,289 against 600 after four attempts ...]
  SIGNOFF OPEN rem_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

Setup at SS was +0.73 ps on the F3 path (``tx0_tready`` to ``_75704_/ENA``), which the closing stage read as +1.76 ps, so sign-off read it 1.03 ps lower; hold +8.1, +13.0 and +9.0 ps at SS, TT and FF in both modes; port window 42.4 ps at SS; clock-pin slew 46.4 ps at TT. Figures: ``cells_added`` 2,289 (2,083 renamed registers, 184 from the import, 22 hold cells), ``cells_removed`` 2,083, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 530. Every other check passed, and the eight own checks passed on the ECO database: idle power 13.05%, SLVT 9.1% of 59,158 cells, 17 chains shifted, no shape above M7, the model within 4.9 ps of the block (``csr_clk`` latency at FF).

Summary
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - best run
     - verdict
   * - sign-off of the ECO
     - ``SIGNOFF PASS``, ``--release``
     - run 4: ``SIGNOFF OPEN``, 28 passed, ``goals`` open (``cells_added``); ``--release`` not run here (record 24)
     - missed, by ``cells_added`` alone
   * - ports, pins, pin order, outline, placement, clock tree
     - ``[frozen]`` keep
     - pass (runs 2 and 3); no base cell moved or removed but the renamed registers, listed with their reason
     - met
   * - new cells
     - 600 (``cells_added``)
     - 2,289 (runs 2 and 4), of which 2,083 renamed registers and 206 new cells
     - missed; ``signoff/pending``
   * - rerouted nets
     - 2,000 (``nets_rerouted``)
     - 530 (run 4); 533 to 904 in runs 1 to 3
     - met
   * - routing
     - no full detailed route
     - routes of changed nets only
     - met
   * - ECO time at 8 threads
     - 60 min
     - 19.3 min (run 1), 43.0 and 44.1 min (runs 2 and 3, from the import and the edits), 29.3 min (run 4, from the edits), on a shared machine
     - met
   * - equivalence
     - ``equiv``, ``rtl``
     - pass in every run
     - met
   * - scan
     - every new register on a chain; 17 chains shifted
     - 19 new registers in front of ``u_desc_table.remaining[3]``; ``make eco-scan-shift`` passes
     - met
   * - setup at every corner, hold at least +5 ps, both modes
     - sign-off
     - setup +0.73 ps at SS (run 4; -0.03 and -0.55 ps in runs 2 and 3); hold +8.1, +13.0 and +9.0 ps
     - met
   * - port window, clock-pin slew, data slew
     - sign-off
     - 42.4 ps at SS, 46.4 ps, 317.3 ps (runs 2 and 4)
     - met
   * - specification targets
     - as in 1.1
     - idle power 13.05%, SLVT 9.1%, timing model within 4.9 ps, shapes none above M7, IR drop and straps passing (runs 2 and 4, own checks and sign-off)
     - met
