ECO 2, power at SS and the strap share by the spacing table
============================================================

This record covers three changes made together on the routed databases of release 1.2: a second functional ECO that takes the handshake outputs low from the assertion of each reset, the power targets judged at SS as the locked limits now ask, and the strap share counted with the kit's spacing table. Everything ran on one 15-core machine with 47 GB, in one clone with its own build folder (``/var/cache/rem-r30-build``).

How the build ran
-----------------

The clone started at 0ff268f with the new locked limits beside it, and ``make final NUM_CORES=8`` built the base from an empty folder from 15:45:45 UTC to 17:37 (GDS, 111 min). Its routed database routed as in record 24 and the closing stage mended hold at FF (-1.22 ps on ``u_lane3.slot_data[3][36]``) in one round. That base is release 1.2's base, and the figures "before" below are sign-off's on a copy of it.

The clone then moved to the commits of this record and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The first start stopped at the base's fill (``DPL-0050``: no filler for the RVT implant) and was stopped at 18:05, also because it read two SIMPLE RVT views at FF. The second start, at 18:08 on 7920497, ran to the end; the pending rows of b3230df were pulled in while its steps ran. make kept every stage whose inputs were unchanged (synthesis to ``5_4_vt_swap``, and eco1's synthesis and import) and ran the rest: the closing stage again, the new leakage recovery, a second closing check, fill and GDS, for the base and both ECOs, and every sign-off step. So this is not a build from an empty folder. The stages that it kept come from the same inputs that a clean build would use.

The second start took 7.7 min for the base's leakage recovery, second check, fill and GDS, after its closing stage had run again (one repair round, as in the first build). eco1 took 11.6 min from the base's closed database to its GDS, its import kept. eco2's last build took 27.6 min from eco1's closed database to its GDS: import, edits and legalization, route of the changed nets, closing stage, leakage recovery, second check, fill and GDS. That is within the ECO's 60 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - database
     - sign-off
     - own checks
   * - base
     - ``SIGNOFF OPEN rem (not signed off): 26 passed; open: ir`` (the second run; the first was stopped by the out-of-memory killer at its last checks)
     - 7 of 8; ``make idle-power`` 15.12%
   * - eco1 (release 1.2's ECO)
     - ``SIGNOFF OPEN rem_eco1 (not signed off): 27 passed; open: ir``
     - 7 of 8; ``make idle-power`` 15.16%
   * - eco2
     - ``SIGNOFF FAIL rem_eco2 (not signed off): 26 passed; failed: equiv; open: ir``
     - 7 of 8; ``make idle-power`` 15.16%

.. list-table:: Sign-off figures (setup and hold in both modes agree at each corner)
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - setup at SS / TT / FF, ``func``
     - +5.45 / +107.33 / +157.58 ps
     - +1.18 / +106.54 / +157.07 ps
     - +1.33 / +106.72 / +156.85 ps
   * - hold at SS / TT / FF
     - +9.81 / +12.28 / +9.21 ps
     - +17.04 / +18.16 / +12.96 ps
     - +17.00 / +18.15 / +12.99 ps
   * - port registers, worst at SS (window 47.2 ps)
     - 43.6 ps
     - 43.7 ps
     - 43.7 ps
   * - power at SS, workload
     - 90.60 mW
     - 90.62 mW
     - 90.62 mW
   * - static drop VDD / VSS at SS
     - 2.62% / 3.12%
     - 2.62% / 3.12%
     - 2.62% / 3.12%
   * - placed cells, SLVT share
     - 59,161, 2.2%
     - 59,361, 2.3%
     - 59,381, 2.3%
   * - ``cells_added`` / ``cells_removed`` / ``cells_resized`` / ``nets_rerouted``
     - 
     - 203 / 3 / 48,702 / 497
     - 32 / 12 / 48,900 / 94

``cells_resized`` counts the threshold-voltage swaps of the ECO's leakage recovery, which moves no cell and reroutes no net.

Part A: ECO 2
-------------

The interface specification asks that every output that can complete a handshake be low while its reset is asserted. In release 1.2 the registers behind them take the reset synchronously, so after an assertion between two edges they keep their value until the next edge of their clock, up to a whole ``clk`` period (or 6.6 ns of ``csr_clk`` for ``csr_ack``).

``eco/reset_assert_rtl.patch`` gives the twelve registers behind ``desc_ready``, ``sym0_ready`` to ``sym3_ready``, ``pil_ready``, ``tx_pending``, ``tx0_tvalid`` to ``tx3_tvalid`` and ``csr_ack`` the synchronizer's output as an asynchronous reset. Their next-state logic is unchanged. ``eco/reset_assert_test.patch`` adds the bench run ``reset_assert``: each reset is asserted at five phases of its clock (0.02 to 0.95 of the period), twice for ``rst_n`` (outputs streaming, and a finished cell-symbol waiting), with the handshakes active, and every ready, ``tx_pending``, every ``txL_tvalid`` and ``csr_ack`` must be 0 five picoseconds after the assertion and three picoseconds before the next edge. Sign-off runs a bench from random starts, so the power-up case went into the four-state check instead: from the unknown start, the same outputs must be 0 five picoseconds after each reset falls and before the next edge. A bench has at most 12 runs, so the two ``stalls`` runs became one of eight rounds under seed 1.

``make eco2-test-on-release`` applies the test patch without the RTL patch:

.. code-block:: text

   eco2-test-on-release: bench runs failed: run/test=reset_assert
   FOUR-STATE FAIL: 14 handshake samples not low in reset, first desc_ready is x 5 ps after rst_n falls
   eco2-test-on-release: reset_assert and the four-state check fail on release 1.2

On release 1.2 ``reset_assert`` printed 108 discrepancies (first: ``sym0_ready is 1 at 1045.439 ns, 5 ps after rst_n fell at phase 0.02``). With the RTL patch the bench passed 16 of 16 items and coverage 3 of 3 (``signoff run --only design,bench,coverage``, 750 s), and ``make ci-eco-function ECO_NAME=eco2`` passed lock, design, bench, coverage and mutants (1,213 s, 4 threads). Its one survivor is the grid mutant that survives in the base (``u_grid0.write_active`` stuck at 0).

No tool computes the patch in the database. ``flow/eco_async_reset.py`` finds each register through the patched netlist (a DFFASRHQN outside the synchronizers whose reset traces to one), follows the port that it drives back to the scan flop in eco1's closed database and rebuilds it as a DFFASRHQNx1 under the patched netlist's name, with the same clock, data and output nets. The scan chain closes over the flop (17 chains stay), and the reset pin takes the nearest net of the synchronizer's buffer tree, through a local inverter where that net has the reset's polarity. The data cone keeps its synchronous reset term, which the asynchronous reset makes redundant. The six registers that synthesis numbers take the database's numbers in the ECO's netlist, paired in order with the same cell and clock.

.. code-block:: text

   12 registers on the asynchronous reset in build/eco2/1_synth.v: csr_ack desc_ready pil_ready sym0_ready ... tx_pending
   desc_ready: u_desc_table.desc_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) to u_desc_table.desc_ready$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L),
     RESETN from net8691 at 0.5 um, scan chain closed over it at u_desc_table.capture_valid$_SDFF_PN0_/SI
   12 flops rebuilt, 28 cells created
   eco_apply: 65 changed nets, 81 nets touched by the edits

On the eco2 database all eight own checks ran: the four-state check passed with the handshake outputs low from the assertion (``every handshake output low from the assertion of its reset``), the 17 chains shifted with 14,540 scan flops and 16 storage cells outside scan (12 more than eco1), and every other check passed but ``make idle-power`` (15.16%). Sign-off passed ``frozen`` (7 of 7), ``lvs``, ``parasitics``, ``electrical`` and ``slack`` (48 of 48), and failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 650 s
           fail registers: 207 of 14558 registers' next states differ from the synthesised netlist: _75711_, _75712_,
                u_expander.claim_cell[0], u_expander.claim_cell[1], u_expander.claim_cell[2] and 202 more
           note: 2 registers of the synthesised netlist have no partner: u_csr.port_state[0], u_csr.port_state[1]
           note: 3 registers of the final netlist have no partner: u_csr.port_state[0], u_csr.port_state[1], u_csr.port_state[2]

Sign-off pairs registers by name, and the edit script keeps the database's names for every register but the twelve it rebuilds. The patched RTL changes two names that synthesis gives: the layer state of the read sequencer loses its ``port_valid`` field, so the fields below it move down one bit (``state[34]`` becomes ``state[33]``), and with ``csr_ack`` out of the register port's state block Yosys keeps ``port_state`` in two binary bits where the base has three. The pairs found by name then compare different functions. ``points.txt`` lists 33 reader registers, 85 of the register port, 92 of the expander and two numbered registers; why the expander's registers differ was not traced. The fix is to rename the database's registers to the patched netlist's names by function, as eco1's import does, or to keep the struct's layout in the patch. ``rtl``, which compares the final netlist with the patched RTL as sign-off elaborates it, passed (6 of 6 items, 1,900 s), and ``gatesim`` ran every bench run, ``reset_assert`` included, on the synthesised and on the final netlist (24 of 24). So the database does what the patched RTL says, and the failure is in the ECO's synthesised netlist. It stands in ``signoff/pending`` for the next round.

Part B: the power targets at SS
-------------------------------

The locked limits now set ``[power] corner = "SS"``, so sign-off's power and ir checks and ``make idle-power`` run at 0.63 V and 100 C. ``make idle-power`` reads the corner from the limits file and stops when a run is at another (``make idle-power-fault``). On release 1.2's base (the first build above) sign-off gave:

.. list-table::
   :header-rows: 1

   * - figure
     - TT (record 25)
     - SS
   * - power, workload
     - 95.00 mW
     - 92.22 mW (macros 73.92, standard cells 18.30)
   * - idle standard-cell power
     - 13.05%
     - **19.38%** (3.546 of 18.30 mW)
   * - static drop, VDD
     - 2.31%
     - 2.67% (16.8 mV at ``clkbuf_0__42571_``)
   * - static drop, VSS
     - 2.70%
     - **3.14%** (19.8 mV at ``u_grid1.u_sram1.u_macro``)

At SS the standard-cell leakage is 1.16 mW at full load and 1.44 mW in idle (0.49 mW of it in the 9% of cells that are SLVT), against about 0.1 mW at TT, while the switching energy falls by about a fifth.

Idle share
~~~~~~~~~~

The new stage ``5_6_leakage`` (``flow/leakage.tcl``) swaps every data cell with setup slack to spare one threshold step up in place (SLVT to LVT, LVT to RVT), in rounds from 150 ps of slack down to 15 ps, on the database's extraction at SS. A swap on a path that ends under 10 ps is given back, with the swaps on its nets, on the drivers of its cells' side inputs and on the registers of its clock nets, and the registers on the clock net of each port-budget reference keep their masters. A second closing check (``5_7_close``) follows. The base, eco1 and eco2 each run it after their own closing stage, so each ECO still starts from the closed database before the recovery. ``make leakage-fault`` shows that the stage stops when its swaps cost setup (the guard at -1000 ps, so that nothing is given back). On the base's closed database it kept 55,096 swaps, setup fell from +3.54 to -100.86 ps at SS with 1,144 endpoints under 10 ps, and the stage stopped with ``Error: leakage.tcl, 210 leakage: the swaps cost setup`` and wrote no database. The first form of the target depended on the closed database's stage, so make checked the whole chain at its own thread count and began to rebuild the base in this build's folder; it was stopped at global placement after rewriting the stages up to ``2_4_pdn`` (same inputs, 3 threads), after every database of this record had been written. The target now takes the database as it stands.

Three attempts, each signed off by sign-off's power check on the base:

.. list-table::
   :header-rows: 1

   * - attempt
     - cells swapped
     - setup at SS
     - idle share at SS
   * - release 1.2, no recovery
     - 0
     - +3.54 ps (closing stage)
     - 19.38%
   * - 1, leakage recovery by slack (the flow)
     - 48,950 (47,914 RVT, 1,309 SLVT left)
     - +3.67 ps, second closing check met in round 0
     - **15.12%** (2.521 of 16.68 mW)
   * - 2, as 1 without the give-backs on clock nets (scratch)
     - 49,442
     - +3.67 ps (stage)
     - 15.09% (2.509 of 16.63 mW)
   * - 3, as 2 with the 3,156 clock-tree buffers in RVT too (scratch)
     - 52,598
     - **-100.3 ps**, 83 endpoints, on the root gates' enables; hold -9.9 ps
     - 14.30% (2.285 of 15.98 mW)

In idle after attempt 1 the LVT clock tree holds the largest part of the leakage: its 1,732 BUFx12 take 139 uW of 508 uW. Only attempt 3 meets 15%, and its tree arrives about 100 ps later at the leaves than at the root gates. So the idle share needs a clock tree built and balanced in RVT, in a new base; it stays in ``signoff/pending`` at 15.12%. An earlier form of attempt 1, which gave back every load of a side input, kept 44,353 swaps and 0.48 mW of leakage at SS by the stage's own timer (0.39 mW for attempt 1); the build that used it stopped at fill, so it has no sign-off figure.

Static drop
~~~~~~~~~~~

After the leakage recovery sign-off gave 2.62% (16.5 mV) on VDD and 3.12% (19.6 mV) on VSS on the base, at the same grid macro, and 1.99% and 2.95% in the west region (read from the check's per-node voltages). The recovery lowers only the standard cells' current, and the macros, at 73.92 of 90.60 mW, draw most of it. eco1 gave the same to 0.01 points, and so did eco2 (below).

On the placed design the flow's own estimate (``make ir``, 3_3 database, timer's default activity, no clock tree) compared two changes of the grid with this build's placement, each from the same ``2_3_scan`` database:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS at SS
     - M7 share, west and field
   * - as built
     - 15.70 mV (2.49%)
     - 25.6% and 14.8% (the estimate's old count)
   * - M7 straps 0.864 um over the macro field
     - 17.53 mV (2.78%)
     - 26.5% and 22.2%
   * - feed points at a 25 um pitch
     - 6.66 mV (1.06%)
     - 25.6% and 14.8%

The wider field straps gave no gain in that estimate, since the worst node moved; the denser feed grid more than halved the drop. The drop stays in ``signoff/pending`` at 3.12%, and only a change of the power grid meets it: feed points at a 25 um pitch over the macro field.

Part C: the strap share by the spacing table
--------------------------------------------

``make strap-share`` now counts a track as taken where a minimum-width wire on it would break the layer's spacing to a strap, the PARALLELRUNLENGTH table included. Beside the 0.288 um M6 and 0.544 um M7 straps the table asks 0.072 um, so a track centre must keep 0.088 um from the strap's edge, and each M7 strap takes 11 tracks in place of 10. A rule that the check cannot evaluate stops it (``make layout-checks-faults``, case ``strap_rule_range``). On this build's routed base:

.. list-table::
   :header-rows: 1

   * - layer, region
     - plain spacing (record 25)
     - spacing table
   * - M6, whole core
     - 14.3%
     - 15.5%
   * - M7, whole core
     - 17.2%
     - 18.9%
   * - M7, west region
     - 25.6%
     - 28.2%
   * - M7, macro field
     - 14.7%
     - 16.2%

Every layer and region stays within 30%. ``flow/pdn.tcl`` still says that a strap covers 10 tracks; it is left as it is, since any change to it rebuilds the base from the grid.

Not done or not checked
-----------------------

- The VSS drop and the idle share at SS stay open (``signoff/pending``), each after three attempts. Only the first attempt of each is laid out and signed off; the grid changes and the RVT clock tree were judged on scratch copies.
- The four-thread build that Part A of the release 1.2 work asked for was not run again, so ``make model-check`` on a build at another thread count is still open (the ``csr_clk`` root buffer).
- The base's own checks ran once, in the second start of ``make signoff``; its sign-off ran again alone after the out-of-memory killer stopped the first run at its last checks, when the ECOs' steps started beside it. eco2's first build used tie nets named as their cells and flop names without the database's escapes; the clock report and the scan shift check failed on it, and it was built again twice.
- The leakage-fault target's first form depended on the closed database's stage and rebuilt the base's first stages in the build folder at 3 threads, after every database here was written (above). A later ``make`` in that folder rebuilds the base.
- The leakage stage prints several hundred ``STA-0101`` warnings (``object 'NULL' not found``) on every database; their source was not traced.
- ``--release`` was not run, since sign-off is open.
