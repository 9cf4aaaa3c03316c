Bench and mutants in CI
=======================

A clean clone of commit ec7f093 ran ``.ci/run`` with 6 threads: ``signoff run --only lock,design,bench,mutants``, the flow through global placement with its checks, and ``signoff run --early`` on the globally placed database. Every step passed, in 5.2 and 10.4 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - 2 of 2
   * - design
     - 14 of 14
   * - bench
     - 15 of 15 items, the eleven runs in 108 s
   * - mutants
     - 2 of 2 items
   * - early: placement, constrained, exceptions, sdc
     - all passed

The workload run at 4 positions gives ``FIGURE positions 4``, ``symbol_in_cycles 821``, ``symbol_out_cycles 819`` and ``start_latency_cycles 2``. Scaled to 8 positions these are 410.5 and 409.5 cycles against 440.

Three mutants survived::

    survivor 30 (all): rtl/rem_lane.sv:427: u_lane3.flush_drop stuck at 0 in the logic of u_lane3.clock_enable
    survivor 97 (control): rtl/rem_pilot_stage.sv:312: u_pilot_stage.flush_drop inverted in the logic of u_pilot_stage.clock_enable
    survivor 108 (control): rtl/rem_grid.sv:46: u_grid0.write_active stuck at 0

All three only change when a clock gate opens. Survivors 30 and 97 drop the flush term of a lane's or the pilot staging's enable, which other terms of the same enable nearly always cover while a long stream is flushed. Survivor 108 takes the transport stage out of the grid gate's enable. The bench saw no wrong word, which suggests that the last write waits in the macro input registers and is completed at the next open edge, before the word is read. This was not traced in a waveform. No test yet shows any of them at the ports. They stay listed as open: the next bench revision needs a long pilot and layer stream that is flushed while every other enable term is low, and a reset or read pattern that exposes a late grid write.
