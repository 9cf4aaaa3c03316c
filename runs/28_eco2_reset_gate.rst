ECO 2 with every register in scan, in one clean sign-off
========================================================

This record covers the rework of eco2 and one ``make signoff`` of the base and both ECOs from an empty build folder. Everything ran on one 15-core machine with 47 GB.

What changed in eco2
--------------------

The eco2 of record 27 gave the twelve registers behind the handshake outputs (every ready, ``tx_pending``, every ``txL_tvalid`` and ``csr_ack``) an asynchronous reset from their synchronizer. The kit's only flop with an asynchronous reset is DFFASRHQNx1, which has no scan input, so the edit script rebuilt the twelve as such flops and closed the chains over them: 14,540 scan flops against 14,552 in release 1.2, and the next-state logic of those outputs could no longer be loaded or captured through the chains.

The new RTL patch (``eco/reset_gate_rtl.patch``) leaves the units and their registers as in release 1.2 and changes only ``rem_top``: each of the twelve outputs is its register AND NOT the synchronizer's output (``csr_rst`` for ``csr_ack``). The core reads the registers as before. The new edit script (``flow/eco_reset_gate.py``) finds the gated ports in the patched netlist by the synchronizer flop in the cone of their driving gate, and in the database walks back from each port: the buffers that feed only the port stay, and in front of them a NOR2 of the flop's QN and a net of the synchronizer's buffer tree takes the port's path. Where the flop's inverter fed the port alone (``csr_ack``), the NOR2 takes its place; elsewhere the inverter or buffer in front keeps its core loads. Where the port's buffers lie more than 20 um away, a BUFx4 beside the gate drives them, since a NOR2's rising edge is slow on a long wire. The reset comes from the nearest tree net, through a local inverter where that net carries the inverse of the reset.

In this record's build the edit gave 12 NOR2 cells (one of them in place of ``csr_ack``'s inverter, ``_43000_``), 9 BUFx4 port buffers and 6 reset inverters, 27 cells in all, and took one inverter out (``flow/eco_reset_gate.py``'s report, ``build/eco2/reports/eco_import.rpt``).

The numbered-register pairing of the earlier edit script moved into ``flow/eco_netlist.py``. The earlier script, now outside the build and CI, uses it from there; run on record 27's inputs it gave the same edit script and netlist as before, byte for byte (report paths aside).

Checks of the change before the build
-------------------------------------

On a copy of the sources with eco1's and eco2's patches, before the build:

- ``signoff run signoff/rem.toml --only design,bench``: bench 16 of 16, ``reset_assert`` included (414 s at 4 threads).
- The four-state check: ``FOUR-STATE PASS: every clock gate open in rst_n, every handshake output low from the assertion of its reset, every control output known``.
- ``make eco2-test-on-release`` (release 1.2's sources with the test patch only): the bench fails ``reset_assert`` alone and the four-state check finds a handshake output not low in reset, as before.
- ``make ci-eco-function ECO_NAME=eco2`` (3 threads): lock, design, bench 16 of 16, coverage (lines and branches 100%), mutants 30 of 30 and control 19 of 20 (survivor 109, as listed in the README).

The project's scan check (``tests/scan_shift/scan_chains.tcl``) now fails on any storage cell outside the chains whose asynchronous pins no raw reset port drives through buffers or inverters, that is, on any storage cell that is no reset synchronizer's flop. On record 27's eco2 database it fails:

.. code-block:: text

   scan_chains: FAIL u_csr.csr_ack$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R) is a storage cell outside the chains and no reset synchronizer's flop
   ... (eleven more, one per rebuilt register)
   scan_chains: 14540 scan flops, 16 storage cells outside scan, 12 of them functional
   scan_chains: FAIL 12 faults in the chain structure

On record 27's eco1 database it passes with ``14552 scan flops, 4 storage cells outside scan, 0 of them functional``. ``make scan-shift-fault`` gains a third planted fault, ``tests/cases/scan_register_outside.tcl``, a plain DFFHQNx1 beside the first scan flop; on record 27's eco1 database the trace fails on it (``scan_register_outside_flop (DFFHQNx1_ASAP7_75t_L) is a storage cell outside the chains``). ``make scan-shift-fault`` on that database then ran all three planted faults and ended with ``scan_shift: PASS the three planted faults fail the check``.

A development build of the new eco2 on record 27's eco1 database, at 4 threads, routed the 51 changed nets in one pass. Its closing stage read -7.0 ps of setup at SS on ``tx0_tvalid`` from the synchronizer's flop (``u_rst_sync.release_chain[1]``) through six tree buffers (arrival 794 ps at the gate) and the gate, the BUFx4 and the port's buffers over 123 um; six threshold swaps took it to +1.29 ps, and the final close check read +1.50 ps at SS. ``signoff run signoff/rem_eco2.toml --only equiv,rtl,structure,crossings,frozen,electrical,slack,...`` passed each of those checks on that database, and ``make scan-shift`` passed with 14,552 scan flops and 4 storage cells outside scan. That database is not the record's; its figures stand here only as the trial of the edit.

How the build ran
-----------------

A clean clone of ea286af with an empty build folder ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` once, from 03:59 UTC. It built the base from synthesis to GDS (06:17, 138 min, one full detailed route), then side by side the base's sign-off and own checks and eco1 (32.2 min), then eco2 (53.5 min from its patched copy to its GDS), and then the sign-offs and own checks of both ECOs. No stage ran twice, and the clone stayed at ea286af. Until about 05:30 a development build of eco2 and the checks above ran beside it at 4 threads, which is why the base took longer than the 99 min of record 27.

eco2's route of its 51 changed nets passed in one try (15 min). Its closing stage read -4.75 ps of setup at SS on ``tx0_tvalid`` from the synchronizer's flop, as in the development build, swapped five cells one threshold step and routed their nets again, and then read +3.33 ps; after the leakage recovery the closing check read +3.44 ps at SS and hold +18.33 / +17.21 / +12.83 ps at SS / TT / FF.

The out-of-memory killer stopped eco2's sign-off after 19.5 min (exit 137), while both ECO sign-offs, the ECOs' own checks and two drawings of the eco2 database for ``runs/`` ran at once. ``signoff run signoff/rem_eco2.toml -j 4 --record`` ran again on the same database in the same folder once the killed run was known; nothing was rebuilt. The closing count of ``make signoff`` therefore lists that step as failed; the table below gives the run that completed, which took 95 min at 4 threads beside the other checks and a CI dry run.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - sign-off
     - own checks
   * - base
     - ``SIGNOFF OPEN rem (not signed off): 26 passed; open: ir``
     - 6 of 8; ``make idle-power`` 15.09%, ``make model-check`` (in ``make views-checks``) fails
   * - eco1 (release 1.2's ECO)
     - ``SIGNOFF OPEN rem_eco1 (not signed off): 27 passed; open: ir``
     - 6 of 8; ``make idle-power`` 15.19%, ``make model-check`` fails
   * - eco2
     - ``SIGNOFF OPEN rem_eco2 (not signed off): 27 passed; open: ir``
     - 6 of 8; ``make idle-power`` 15.21%, ``make model-check`` fails

.. list-table:: Sign-off figures (hold in both modes agrees at each corner)
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - setup at SS / TT / FF, ``func``
     - +3.37 / +99.94 / +148.56 ps
     - +2.82 / +99.52 / +148.77 ps
     - +2.87 / +99.11 / +144.54 ps
   * - hold at SS / TT / FF
     - +17.06 / +17.19 / +12.83 ps
     - +18.56 / +17.35 / +12.83 ps
     - +18.33 / +17.21 / +12.83 ps
   * - port registers, worst at SS (window 47.2 ps)
     - 41.7 ps
     - 41.8 ps
     - 41.8 ps
   * - data slew at SS, worst (320 ps)
     - 298.1 ps
     - 298.7 ps
     - 298.7 ps
   * - power at SS, workload
     - 90.55 mW
     - 90.58 mW
     - 90.59 mW
   * - static drop VDD / VSS at SS
     - 2.61% / 3.12%
     - 2.61% / 3.12%
     - 2.61% / 3.12%
   * - placed cells, SLVT share
     - 59,146, 1.9%
     - 59,346, 2.2%
     - 59,373, 2.2%
   * - ``cells_added`` / ``cells_removed`` / ``cells_resized`` / ``nets_rerouted``
     -
     - 203 / 3 / 49,219 / 532
     - 28 / 1 / 49,390 / 82

``make scan-shift`` passed on all three: 14,533 scan flops on the base and 14,552 on eco1 and on eco2, with 4 storage cells outside scan, none of them functional. ``make four-state`` passed on all three, on eco2's copy with every handshake output low from the first assertion of its reset. The idle share is 2.509 of 16.63 mW on the base, 2.532 of 16.66 mW on eco1 and 2.535 of 16.67 mW on eco2. The strap share is as in record 27 on all three (M6 15.5%, M7 18.9%, 28.2% west, 16.2% field).

``make model-check`` failed on each database with the same three figures (base shown):

.. code-block:: text

   model-check: fast   register port outputs     34       3805.1      3800.1    -5.0       103.3      107.8    +4.6  setup at csr_rdata[11]
   model-check: fast   csr_clk            110.1          115.3    +5.2         125.8        130.8    +5.0  earliest, latest
   model-check: FAIL 3 figures differ by more than 5.0 ps between the model and the block

This is the miss that the README lists: the Liberty model lumps the wire from the ``csr_clk`` pin to its root buffer, 111 um away, into the pin. Record 27's build read +4.9 ps and passed; this build's route reads 0.3 ps more. It now stands in ``signoff/pending``; only a root buffer at the pin, in a new base, removes it.

With the timer's asynchronous set and clear arcs enabled (outside sign-off), a falling ``rst_n`` reaches the eleven core handshake outputs within 426.5 to 527.5 ps of its pin at SS and 221.8 to 353.0 ps at FF, on eco2's database and the flow's extraction (``5_7_close.spef``), and a falling ``csr_rst_n`` reaches ``csr_ack`` within 438.4 ps at SS and 238.7 ps at FF.

Not done or not checked
-----------------------

- ``make signoff`` closed with ``21 passed, 9 failed``: the three sign-off steps (a step passes on ``SIGNOFF PASS`` alone, and eco2's was killed), ``make views-checks`` on each database (``model-check``) and ``make idle-power`` on each.
- ``--release`` was not run, since sign-off is open (ir, and the idle share in the own checks).
- The 4-thread build, and with it ``make model-check`` at another thread count, was not run.
- The reset's path from the synchronizer's flop to the ports is timed and closes, but the edit takes the nearest tree net, up to seven buffers deep, so that path starts late: in the development build it needed the closing stage's swaps on ``tx0_tvalid``. A tree net nearer the root would leave margin; it was not tried.
- The assertion's path from ``rst_n`` through the synchronizer flop's asynchronous pin to the ports is not timed by sign-off, whose timer does not follow asynchronous set and clear arcs; the delay given in the integration notes comes from the timer with those arcs enabled, outside sign-off.
