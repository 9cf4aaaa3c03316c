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

PENDING_R23

What this shows, and what it does not
-------------------------------------

PENDING_SUMMARY
