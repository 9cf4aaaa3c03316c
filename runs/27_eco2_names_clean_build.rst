ECO 2 under the database's names, in a clean build
==================================================

This record covers the fix of eco2's ``equiv`` failure of record 26 and one ``make signoff`` of the base and both ECOs from an empty build folder. Everything ran on one 15-core machine with 47 GB, in one clone with its own build folder (``/var/cache/rem-r31-build``).

How the build ran
-----------------

The clone started empty at 5b9fba7, and ``make final NUM_CORES=8`` built the base from synthesis to GDS in 99.2 min (21:08 to 22:48 UTC), with one full detailed route. Its closing stage found nothing to repair, and the leakage recovery ran on the closed database. The clone then moved to 9e7a17a, whose changes since 5b9fba7 touch only eco2 and the leakage stage, which the clone had taken in before that stage ran. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` kept every base stage and ran the base's sign-off and own checks, eco1 and eco2 from their sources, and their sign-offs and own checks.

eco2's sign-off in that run failed ``electrical`` (below), and its run was stopped before its last checks. The clone moved to 0bdac10, which changes only eco2's edit script. ``make eco-final ECO_NAME=eco2 NUM_CORES=8`` rebuilt eco2 from its edit script, keeping its synthesis, and eco2's sign-off and own checks ran again with the steps of ``make eco-signoff ECO_NAME=eco2``. So the base and eco1 come from one clean ``make signoff``, and eco2 from its edit script on, in the same folder.

.. list-table::
   :header-rows: 1

   * - database
     - sign-off
     - own checks
   * - base
     - ``SIGNOFF OPEN rem (not signed off): 26 passed; open: ir``
     - 7 of 8; ``make idle-power`` 15.10%
   * - eco1 (release 1.2's ECO)
     - ``SIGNOFF OPEN rem_eco1 (not signed off): 27 passed; open: ir``
     - 7 of 8; ``make idle-power`` 15.11%
   * - eco2
     - ``SIGNOFF OPEN rem_eco2 (not signed off): 27 passed; open: ir``
     - 7 of 8; ``make idle-power`` 15.12%

.. list-table:: Sign-off figures (setup and hold in both modes agree at each corner)
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - setup at SS / TT / FF, ``func``
     - +1.86 / +100.47 / +148.93 ps
     - +1.29 / +99.96 / +148.83 ps
     - +1.77 / +98.71 / +148.99 ps
   * - hold at SS / TT / FF
     - +22.40 / +19.46 / +12.79 ps
     - +22.39 / +19.45 / +12.79 ps
     - +22.43 / +19.48 / +12.79 ps
   * - port registers, worst at SS (window 47.2 ps)
     - 42.3 ps
     - 42.4 ps
     - 42.4 ps
   * - power at SS, workload
     - 90.55 mW
     - 90.55 mW
     - 90.56 mW
   * - static drop VDD / VSS at SS
     - 2.62% / 3.12%
     - 2.62% / 3.12%
     - 2.62% / 3.12%
   * - placed cells, SLVT share
     - 58,952, 2.1%
     - 59,154, 2.0%
     - 59,185, 2.1%
   * - ``cells_added`` / ``cells_removed`` / ``cells_resized`` / ``nets_rerouted``
     -
     - 205 / 3 / 49,473 / 498
     - 43 / 12 / 49,595 / 112

The base routed as release 1.2's base did: 58,952 placed cells with 5,539 hold cells, and the same clock arrivals (``make clock-report``: ``clk`` registers 406.5 to 479.5 ps at SS, mean 448.8 ps). ``cells_resized`` counts the leakage recovery's swaps.

eco2's register names
---------------------

In record 26, ``equiv`` paired 207 registers by name with other functions. Three causes were found in the patched netlist:

- In the register port, the new block of ``csr_ack`` tested ``port_state != PORT_IDLE``. Yosys turns that test into a reduction, and its state-machine detection then leaves ``port_state`` alone (``Users of register don't seem to benefit from recoding``), so the register kept two binary bits where the base's synthesis recodes it one-hot in three.
- In the read sequencer, the patch took ``port_valid`` out of the packed layer state, so the field above it moved down one bit: ``finished``, the only field without a name of its own, became ``state[33]`` where the database holds ``state[34]``.
- The edit script paired the six registers that synthesis numbers in number order, with the same cell and clock. eco1's import had paired them by function, so two of them (``_75711_`` and ``_75712_``) took each other's numbers. The expander's and the port user's registers that failed read these two.

The RTL patch now decodes ``port_state`` by ``case`` in the ``csr_ack`` block, as the state machine's own block does, and keeps ``port_valid`` in the layer state as an unused field, set to 0, so that the fields keep their bit positions. Synthesis then gives the patched netlist the database's names: the register names of record 26's eco2 database and of the new netlist differ only in the numbered registers. ``flow/eco_async_reset.py`` now pairs each numbered register by its cell, its clock and the leaves of its data cone (ports, named registers, clock gates and macros), in rounds in which a paired register names its cone's leaf, and it stops on a register without one counterpart. Run on record 26's patched netlist, whose reader bit was still ``state[33]``, it stops:

.. code-block:: text

   FAIL numbered registers without a unique counterpart in eco1/1_synth_renamed.v: ['_75835_']

On record 26's eco2 database against the new netlist, ``signoff run signoff/rem_eco2.toml --only equiv,rtl`` gave ``equiv`` 6 of 6 (36 s) and ``rtl`` 6 of 6 (122 s). ``make ci-eco-function ECO_NAME=eco2`` on the new patch passed lock, design, bench (16 of 16), coverage and mutants (3 threads, 27 min). In this record's build ``equiv`` passed 6 of 6 on eco2 (590 s).

eco2's scan bypass
------------------

The edit script closes each scan chain over a rebuilt flop, since the flops with an asynchronous reset have no scan input. Joined straight to the flop's scan-in net, the next flop's scan input hung its wire on whatever drove that net. In this build one such net is the output of ``u_lane0.port_valid`` (SDFHx1, 11 functional loads), which then also drove ``u_csr.cfg_register[0]/SI`` across the block, and eco2's sign-off failed the slew limit at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1583 s
           fail slew/func/SS: 15 pins over; worst u_csr.cfg_register[0]$_SDFFE_PN0P_/SI 0.324 ns (at most 0.32), _67659_/A 0.3214 ns (at most 0.32)

Record 26's build, routed otherwise, passed with 300.7 ps. The script now puts a buffer (BUFx2) in the flop's place for the bypass: the scan-in net keeps a load where the flop's pin was, and the wire on to the next scan input has a driver of its own. That adds 12 cells. In the rebuilt eco2 the worst data slew at SS is 316.7 ps at ``u_gate_grid1.u_icg/ENA``, 0 pins over, as on the base and eco1 (317.3 ps); ``cells_added`` is 43 and ``nets_rerouted`` 112, and ``make scan-shift`` passed with 17 chains and 14,540 scan flops, 16 storage cells outside scan. The rebuild took 42.7 min at 8 threads from the edit script to the GDS, synthesis kept: the route of the 84 changed nets stopped once on a pin without access (``DRT-1231`` on ``u_grid2.row_data[0][110]$_DFFE_PP_/SE``, on the scan-enable net that lost the rebuilt flops' loads) and routed clean on the second try, about 13 min each; the first build of eco2 in this record met the same stop. The target is 60 min at 8 threads; both eco2 builds ran beside the other databases' sign-offs.

Leakage stage warnings
----------------------

The leakage stage printed 500 to 700 ``STA-0101`` warnings (``object 'NULL' not found``) on each database. They came from the give-back loop: for the pin of the input port ``tx0_tready``, at the start of the paths under the guard, the timer returns the net as ``NULL``, and the loop asked for that net's loads. The port buffer's pin, the next point of each such path, reaches the same net, so no give-back was missed. The stage now skips such a pin, and printed no ``STA-0101`` on the base in this build. The same stage's swaps and figures are otherwise unchanged in kind: 49,538 cells swapped on the base, setup +1.83 ps at SS after it (as read by the stage), and its second closing check met in round 0.

Power targets at SS
-------------------

The base gave 15.10% of idle standard-cell power (2.511 of 16.63 mW) and eco1 15.11%, against 15%; VSS drops 3.12% (19.6 mV at ``u_grid1.u_sram1.u_macro``) and VDD 2.62% on both. Both misses stand in ``signoff/pending`` after the three attempts of record 26, with the same causes: the LVT clock tree's leakage in idle, and the 50 um feed pitch over the macro field.

Strap share (``make strap-share``, spacing table) on the base: M6 15.5%, M7 18.9% over the core, 28.2% over the west region and 16.2% over the macro field. ``flow/pdn.tcl`` now states the 11 tracks a strap of the spacing table and these shares.

Not done or not checked
-----------------------

- ``--release`` was not run, since sign-off is open (ir, and the idle share in the own checks).
- The 4-thread build, and with it ``make model-check`` on a build at another thread count, was not run. The model's ``csr_clk`` latency at FF is +4.9 ps against 5.0 here.
- The eco2 sign-off of the first ``make signoff`` run was stopped after 18 of its checks, all passed but ``electrical``, once its failure was known; it is not counted above.
- A CI dry run of 0bdac10 from a clean clone with an empty HOME at ``NUM_CORES=4`` gave ``4 passed, 0 failed`` in 26.3 min, beside the eco2 build.
