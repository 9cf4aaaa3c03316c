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

Surplus beats and idle in the specification
-------------------------------------------

The interface specification now says when the surplus beats of a long stream are dropped (one per cycle from the cell-symbol's last window, whatever follows), that a long stream therefore costs no time afterwards, that each stream stages six beats ahead of its descriptors, and when each root clock gate must be open and that all are closed in idle. The bench checks the port-visible parts in ``test=errors``. It stages six beats of every stream with the descriptors held back, and it times an empty cell-symbol staged behind a correct stream, behind four layer streams five beats long and behind a pilot stream five beats long. The idle run now marks its quiet part with ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns`` for the power window.

The RTL changed since the draw above, so survivor 30 is no longer drawn. Its change was applied by hand to a copy of the RTL (``flush_drop`` left out of ``u_lane3.clock_enable``) and the new check fails on it::

    recovery case 0: start 846 cycles after the header
    recovery case 1: start 847 cycles after the header
    BENCH FAIL errors: after a long layer stream the next cell-symbol starts 847 cycles after its header, not 846

``signoff run signoff/rem.toml --only bench,mutants -j 2`` on the working tree of commit 2cf3840, before and after the change:

.. list-table::
   :header-rows: 1

   * - bench
     - bench check
     - mutants, all modules
     - mutants, control logic
     - survivors
   * - before
     - 15 of 15 items
     - 30 of 30 (1 proved equivalent)
     - 18 of 20
     - 97, 108
   * - after
     - 15 of 15 items, the eleven runs in 5.5 s of simulation
     - 30 of 30 (1 proved equivalent)
     - 18 of 20
     - 97, 108

Survivors 97 and 108 stay listed. Both were also applied by hand and pass every run, the new checks included.

- Survivor 108 moves the last write of a cell-symbol on layer 0 from the cycle after ``gw_en`` to the next edge of the grid clock, which comes with the next write or the first read. Both land on a different macro than the waiting write, so every word reads back right, and ``write_done`` stays high until that edge while the four lanes still report together. No port changed in any run, and we found no path by which one could.
- Survivor 97 keeps ``u_gate_front`` open whenever the pilot staging is not dropping surplus beats, which is most of idle, and lets it close while surplus pilot beats wait. Those beats are dropped as soon as the front end clocks again, which any descriptor does several cycles before the next window needs the pilot staging, and a source that offers pilot beats opens the gate itself. The effect is power. In the full-load power run on the database of ``06_first_full_pass`` the clock tree below ``u_gate_front`` takes 1.02 mW and its registers 1.11 mW, so we estimate that this mutant adds about 1 mW to the idle figure.

The sign-off command does not let a bench look inside ``dut``, so no run can see a gate enable, and the idle power measurement remains the check that the gates are closed in idle.
