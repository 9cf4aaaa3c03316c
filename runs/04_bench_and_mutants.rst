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

All three only change when a clock gate opens. Each was applied by hand to a copy of the RTL and run against a long stream followed by a pause in the descriptors, comparing the port traces with the real RTL, and the code around each was read.

- Survivor 108 makes no difference at the ports. ``write_active`` only holds layer 0's grid gate open for the transport stage. Without it the last write of a burst waits in the macro input registers until the gate next opens, at the next write or the first read of that half. The macro takes the waiting write on that edge before the read lands, so every word reads back right, and the half is declared complete in the same cycle because all four lanes report together.
- Survivors 30 and 97 let a staging ring stop its clock while it is still dropping the surplus beats of a long stream. The ring then waits instead of emptying, and resumes as soon as a beat is offered or a window waits, so no beat, value, marker or error bit changes. The only difference seen at the ports was ``pil_ready`` moving by one cycle at two points for survivor 97. The first window of the next cell-symbol can start up to about two cycles later.

The specification gives no timing for the readies outside reset, so a test of those cycles would test behaviour that is not specified. The three survivors stay listed. Killing 30 and 97 would first need a rule in the specification, for example that the surplus beats of a long stream are taken within a stated number of cycles whether or not the next cell-symbol's descriptors have arrived.
