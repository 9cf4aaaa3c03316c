Closure on every rebuild: two clean builds of the base
=====================================================

Part of release 1.2. Commit e12e824 (the closing stage ``5_5_close`` of runs record ``20_closure_on_every_rebuild``, and the clock balance with the offsets of release 1.1) was built twice from clean clones with empty build folders, side by side on this 15-core machine, both started at 16:59:50 UTC:

- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then ``signoff run signoff/rem.toml --release`` on the same build;
- ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record``.

The 8-thread build
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figure
   * - ``1_synth``
     - 17:00:46
     - 47,686 cells
   * - ``4_3_cts_repair``
     - 17:15:33
     - 
   * - ``5_2_route``
     - 17:46:25
     - 24.1 min of routing, the only full detailed route
   * - ``5_3_eco``, ``5_4_vt_swap``
     - 18:15:38
     - 
   * - ``5_5_close``
     - 18:17:35
     - round 0: setup +1.86 ps at SS, hold +7.94, +12.64 and +6.99 ps at SS, TT and FF in both modes: targets met, no repair
   * - ``6_final``, GDS
     - 18:18:22
     - 78.5 min from the start
   * - sign-off and own checks
     - 18:49
     - ``SIGNOFF PASS rem: 27 passed``; ``9 passed, 0 failed`` (31.2 min)
   * - ``--release``
     - 19:20
     - ``SIGNOFF PASS rem: 28 passed``, record 24 of 24 (30.0 min)

Every database of this build from ``5_2_route`` on is equal byte for byte to that of release 1.1 (runs record ``19_release_1_1``): the flow differs from 197decd only by the closing stage, which found nothing to repair, and the base's sign-off figures equal those of ``runs/signoff.csv`` (``--record`` left it unchanged). Sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +1.76 ps (``tx0_tready`` to ``_75704_/ENA``)
     - +99.1 ps
     - +148.7 ps
   * - hold, ``func`` and ``shift``
     - +7.9 ps
     - +12.6 ps
     - +7.0 ps (``u_pilot_stage.port_data[51]`` to ``slot_data[4][51]``)
   * - port window, ``clk``
     - 42.3 ps (at most 47.15), 0 of 2,043 outside
     - 28.6 ps
     - 26.1 ps
   * - clock-pin slew
     - 
     - 46.5 ps (at most 60)
     - 
   * - data slew
     - 317.3 ps (at most 320)
     - 
     - 

The ten worst ``clk`` paths at SS (setup) and FF (hold) by the closing stage's check, ``reports/5_4_vt_swap_func_SS_setup.rpt`` and ``_FF_hold.rpt`` (finding F3: the reader's output bank and its inferred gate lead setup):

.. literalinclude:: 22_closure_two_builds.paths.txt
   :language: text

The 4-thread build
------------------

The 4-thread build routed differently: its ``5_2_route`` database differs from the 8-thread one (858,764 um of wire at sign-off against 858,261), and so does every later one. Its hold-phase route of changed nets in ``5_3_eco`` was killed at 18:57 by the kernel's out-of-memory killer (``Killed process 20367 (openroad.bin) ... anon-rss:13885348kB``), while this machine also ran the 8-thread build's sign-off, its ``--release`` run and the ECO of runs record ``23_eco_desc_drop``. The same clone was resumed with the same command at 19:22; every stage before ``5_3_eco`` was up to date by its inputs' hashes.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - figure
   * - ``5_2_route``
     - 18:12:39
     - 45.6 min of routing
   * - ``5_3_eco``, ``5_4_vt_swap``
     - 20:07:33
     - resumed at 19:22
   * - ``5_5_close``
     - 20:09:42
     - round 0: setup +3.61 ps at SS, hold +8.92, +11.29 and +8.24 ps at SS, TT and FF in both modes: targets met, no repair
   * - sign-off and own checks
     - 20:58
     - ``SIGNOFF PASS rem: 27 passed``; ``8 passed, 1 failed`` (47.7 min): ``make views-checks`` failed
   
Sign-off: setup +5.5 ps at SS (``tx0_tready`` to ``u_reader.g_layer[0].port_data[123]``), +99.1 at TT, +149.3 at FF; hold +8.9, +11.3 and +8.2 ps at SS, TT and FF in both modes; port window 41.8 ps at SS; clock-pin slew 46.6 ps; data slew 298.0 ps at SS. 5,707 hold cells, 59,146 placed cells without taps, idle power 13.06%.

The failed own check is the timing model's ``csr_clk`` latency at FF:

::

  model-check: fast   csr_clk            110.2          115.3    +5.1         125.9        130.9    +5.1  earliest, latest
  model-check: FAIL 2 figures differ by more than 5.0 ps between the model and the block

The model's ``csr_clk`` latency lies 4.8 to 5.1 ps after the block's at FF in every build: +4.9 and +4.8 ps in the 8-thread build and in the ECO runs on it, +5.1 ps here. ``flow/views_model.sdc`` gives ``clk`` the slew that the constraints' driver makes at its pin and leaves ``csr_clk`` without one, because its long first net was taken to set the slew at its first buffer; that offset now sits on the tolerance. Not fixed yet: it is a change of the views' constraints, to be made and checked on both builds.

What this shows, and what it does not
-------------------------------------

- The closing stage held its targets on two different routes: it found nothing to repair on either, at +6.99 and +8.24 ps of hold at FF. It repairs when the route does leave a miss: on the bad input of runs record ``20_closure_on_every_rebuild``, and in the ECO of runs record ``23_eco_desc_drop``, whose closing stage repaired two rounds.
- The 8-thread build is release 1.1's database plus a closing check that passed, signed off with ``--release``. The route of the machine on which 197decd failed could not be reproduced here, so the case of that rebuild, a miss of 1.2 ps at FF, was not run through the closing stage.
- Part A's condition of every own check on both builds is not met: the 4-thread build's timing model misses by 0.1 ps on ``csr_clk`` at FF (above).
- The planned 18 ps of skew on the staging slots' transfer stays, for the reason of runs record ``20_closure_on_every_rebuild``; hold cells are 5,539 and 5,707.
