Release 1.2: the ECO keeps the base's register names, and one clean build of one commit
=====================================================================================

This record gives the fifth attempt at the ECO's cell target, a fault of the stage macro found on the way, and the clean builds of commit 885cdaa: the release build (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``) and, beside it, a build of the base at 4 threads (``make base-signoff NUM_CORES=4 SIGNOFF_ARGS=--record``). Each ran in a clean clone with the lock beside it and an empty build folder, from 04:25:59 UTC, on one 15-core machine with 47 GB.

Two clean builds of 8c53c0c had started the same way at 03:30. They were stopped at 04:24, in their detailed routes, once the change below was ready, and nothing of them is used here.

The configuration registers keep their names
--------------------------------------------

In the ECO of record 24, 2,083 of the 2,288 cells that sign-off counted as added were configuration registers renamed in place. The patched RTL named them by bit (``cfg0[171]``), and the base netlist names them by the memory words that synthesis made of the banks (``cfg0[0][100]``). Three earlier attempts had shown that both the import and sign-off's ``rtl`` need the patched RTL's names (records 21 and 23).

The base's naming turned out to be regular. The base's synthesis makes each bank register two words of 16 banks: ``cfg0[0]`` holds banks 0 to 15 and ``cfg0[1]`` banks 16 to 31, with each bank's field bits packed low to high (19, 22 and 24 bits for ``CFG0`` to ``CFG2``). So base register ``cfg0[0][100]`` is bit 11 of bank 5. All 2,080 pairs in record 24's import report follow that rule.

The patch now stores the banks in vectors of exactly those names (``\cfg0[0]`` and so on). Functions pack and unpack the field bits, and an elaboration-time check ties them to the field masks. Two tries failed first, on scratch copies:

- With a bank view held in named wires (``bank0[i]``), synthesis named the registers after the view, since the wires alias the register outputs. The read multiplexers now take the unpacked slices directly.
- Unpacking by loop over the 32 bits ran out of slang's unroll limit: ``rtl/rem_csr.sv:353:5: error: unroll limit of 4000 exhausted``. The functions are now concatenations.

Synthesis then named all 2,080 configuration registers exactly as the base does. Next, the import ran on the routed base of record 24 (scratch run in that build's clone), and sign-off checked the placed ECO database there:

.. list-table::
   :header-rows: 1

   * - figure
     - record 24 (banks packed, renamed)
     - base's names
   * - registers paired by name, by function, new
     - 12,448, 2,089, 19
     - 14,528, 9, 19
   * - registers renamed in place
     - 2,083
     - 3 (``core_rdata[12]``, ``[13]`` and ``[15]``, whose flop type synthesis changes)
   * - cells created by the import
     - 184
     - 183
   * - ``equiv``, ``rtl``, ``frozen`` on the placed database
     - pass
     - pass (113 s), pass (285 s), pass (165 s)
   * - ``cells_added``, ``cells_removed`` on the placed database
     - 3,204 and 2,083 (record 23's first trial)
     - 203 and 3

The ECO's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` (``make ci-eco-function``, 3 threads) passed on the patched copy in 25.5 min:

- ``bench`` passed 16 of 16 items and ``coverage`` 3 of 3. Coverage notes that 7 points in constant functions, or in code that constants switch off, are not counted.
- ``mutants`` passed 2 of 2 items. The one survivor is the grid mutant that survives in the base (``u_grid0.write_active`` stuck at 0), numbered 109 here and 108 in the base.

``signoff/rem_eco1.frozen.toml`` is regenerated from that import's report (``make eco-frozen``). It now lists the three renamed registers, the 19 new registers and the new clock gate. The ``cells_added`` row is out of ``signoff/pending``.

A failed stage was stamped as done
----------------------------------

The first of those syntheses failed at elaboration, yet ``make eco-synth`` exited 0 and wrote ``1_synth.odb.sha256`` beside the old ``1_synth.odb``.

Cause: the stage macro ran its command list as ``$(4); test -f $(1); echo hash``. Under ``bash -e`` a failure inside an ``&&`` list does not stop the shell, so ``test -f`` found the old output and the hash was written. A clean build was safe, since it has no old output, but a resumed build could hand on a stale stage.

The macro now runs the command in a subshell (885cdaa). It was tested on a scratch copy, with a 1_synth.odb already in place and an RTL file broken by one added line:

.. list-table::
   :header-rows: 1

   * - Makefile
     - ``make synth`` exit
     - ``1_synth.odb.sha256``
   * - 8c53c0c
     - 0
     - written
   * - 885cdaa
     - 2 (``ERROR: Design elaboration failed``)
     - not written

The release build
-----------------

Clock times at which each stage's output was written:

.. list-table::
   :header-rows: 1

   * - stage
     - written
   * - start
     - 04:25:59
   * - ``1_synth``, ``2_4_pdn``
     - 04:27:43, 04:28:33
   * - ``3_3_detail_place``
     - 04:38:34
   * - ``4_1_cts``, ``4_3_cts_repair``
     - 04:39:39, 04:50:21
   * - ``5_1_global_route``
     - 04:58:54
   * - ``5_2_route`` (the one full detailed route)
     - 05:27:25
   * - ``5_3_eco`` (hold, route of changed nets)
     - 05:59:03
   * - ``5_4_vt_swap``, ``5_5_close``
     - 06:01:00, 06:03:09
   * - ``6_final``, GDS of the base
     - 06:04:01 (98.0 min from the start)
   * - ECO: patched copy, synthesis, correction
     - 06:05:27
   * - ECO: import (``7_0_edits.tcl``), edits and legalization (``7_1_apply_place``)
     - 06:06:24, 06:08:12
   * - ECO: route of changed nets (``7_1_apply``)
     - 06:22:07
   * - ECO: closing stage, GDS
     - 06:25:28, 06:26:35 (22.6 min from the base's GDS)

The detailed route gave ``[INFO DRT-0186] Done with 38319 vertical wires in 12 frboxes and 66374 horizontal wires in 8 frboxes``. Those are the counts of record 22's 8-thread build, not those of record 24's. The hold-phase route of changed nets passed on its first try.

The closing stage met its targets in round 0 on both databases and changed nothing:

::

  close: round 0, 5_4_vt_swap
    func SS setup 1.86 0 hold 7.94 0
    func TT setup 98.73 0 hold 12.64 0
    func FF setup 148.21 0 hold 6.99 0
  close: targets met after 0 repair rounds
  ...
  close: round 0, 7_1_apply
    func SS setup 1.73 0 hold 7.50 0
    func TT setup 98.81 0 hold 11.67 0
    func FF setup 148.65 0 hold 8.96 0
  close: targets met after 0 repair rounds

(``shift`` gave the same hold figures.)

The ECO's import gave the scratch run's figures: 14,528 registers by name, 9 by function, 19 new; 183 cells created, none swept, 3 renamed. The edits changed 328 nets. The ECO's hold repair at its 8 ps margin also covers base endpoints, so it lifted the base's worst hold at FF (``u_pilot_stage.slot_data[4][51]``, +6.99 ps) to +8.96 ps.

Sign-off of both configurations and the 16 own checks ran side by side from 06:26:37 and ended after 58.8 min:

::

  SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS rem_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  18 passed, 0 failed

``lock`` is not applicable in a clone without the lock's source folder beside it, as in every earlier record. ``record`` wrote the rows now in ``runs/signoff.csv``.

``signoff run signoff/rem.toml --release`` and ``signoff run signoff/rem_eco1.toml --release`` then ran on this build, side by side at 6 threads each, from 07:25:58:

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rem: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS rem_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

They ended at 08:11:17 and 08:20:02.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``rem``)
     - ECO (``rem_eco1``)
   * - setup at SS / TT / FF, ``func``
     - +1.76 / +99.1 / +148.7 ps
     - +1.31 / +100.3 / +148.2 ps
   * - setup at SS, ``shift``
     - +738.9 ps
     - +739.3 ps
   * - hold at SS / TT / FF, both modes
     - +7.94 / +12.64 / +6.99 ps
     - +7.50 / +11.67 / +8.96 ps
   * - worst setup path at SS
     - ``tx0_tready`` to ``_75704_/ENA`` (F3)
     - the same
   * - port window at SS / TT / FF
     - 42.3 / 28.6 / 26.1 ps
     - 42.4 / 28.7 / 26.0 ps
   * - clock-pin slew at TT, data slew at SS
     - 46.5 ps, 317.3 ps
     - 46.4 ps, 317.3 ps
   * - static drop VDD / VSS
     - 2.31% / 2.70%
     - 2.31% / 2.70%
   * - power at TT, workload
     - 95.00 mW
     - 95.01 mW
   * - wire
     - 858,260 um
     - 860,280 um
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``, ``nets_rerouted``
     - 
     - 205, 3, 0, 0, 498
   * - ``frozen``
     - 
     - 7 of 7: ports, pins, pin order, outline, placement and clock tree unchanged but for 3 placement and 26 clock-tree exceptions, all listed
   * - idle standard-cell power (``make idle-power``)
     - 13.05% (2.751 of 21.07 mW)
     - 13.05% (2.752 of 21.08 mW)
   * - SLVT share (``make slvt-share``)
     - 9.1% of 58,952 cells
     - 9.1% of 59,154 cells
   * - hold cells named ``hold*`` (``make clock-report``)
     - 5,539
     - 5,558
   * - timing model (``make views-checks``)
     - within 5 ps; ``csr_clk`` latency +4.9 ps earliest and +4.8 ps latest at FF
     - the same
   * - ``clk`` registers at SS, min / mean / max (``make clock-report``)
     - 406.6 / 448.9 / 479.6 ps
     - 406.6 / 449.0 / 520.6 ps
   * - LEF abstract
     - 
     - equal to the base's byte for byte
   * - 17 chains shifted, four-state, strap share, no shape above M7
     - pass
     - pass

The base's sign-off figures equal those of release 1.1 (records 18 and 19) to the tenth of a picosecond in setup and hold, and its cell counts are the same. The ECO's latest register at SS, 520.6 ps, is one of its 19 new registers behind the new gate (review finding E12).

The ten worst ``clk`` paths at SS (setup) and FF (hold), by the closing stage's check, for the base and the ECO (finding F3):

.. literalinclude:: 25_release_1_2.paths.txt

Against the ECO's targets:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - this build
     - verdict
   * - sign-off of the ECO
     - ``SIGNOFF PASS``, own checks, ``--release``
     - ``SIGNOFF PASS rem_eco1: 28 passed``; 8 of 8 own checks; ``--release`` 29 passed
     - met
   * - the base in the same build
     - ``SIGNOFF PASS rem``, own checks
     - ``SIGNOFF PASS rem: 27 passed``; 8 of 8 own checks
     - met
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged (``frozen``)
     - met
   * - placement
     - no base cell moved; removed cells listed
     - 0 moved; the 3 renamed registers listed
     - met
   * - clock tree
     - unchanged but for the new sinks, listed
     - the 19 registers and the gate on base leaves, listed
     - met
   * - new cells
     - at most 600 (``cells_added``)
     - 205: 183 from the import, 3 renamed registers, 19 hold cells
     - met
   * - rerouted nets
     - at most 2,000 (``nets_rerouted``)
     - 498
     - met
   * - routing
     - no full detailed route
     - one route of changed nets (13.9 min)
     - met
   * - ECO time at 8 threads
     - at most 60 min
     - 22.6 min, with the 4-thread build beside it
     - met
   * - equivalence
     - ``equiv``, ``rtl``
     - pass, pass
     - met
   * - scan
     - every new register on a chain; 17 chains shifted
     - 19 new registers in the chain ahead of ``u_desc_table.remaining[3]``; ``make eco-scan-shift`` passes
     - met
   * - timing
     - setup at least 0, hold at least +5 ps, both modes, every corner
     - setup +1.31 ps, hold +7.50 ps worst
     - met
   * - the specification's targets
     - as in 1.1
     - idle 13.05%, IR 2.70%, straps, no shape above M7, SLVT 9.1%, throughput 410.5 and 409.5 cycles, start latency 2, model within 5 ps
     - met

The 4-thread build
------------------

The base build at 4 threads reached its hold-phase route of changed nets (``5_3_eco``). At 06:41:43 the kernel's out-of-memory killer stopped that route, at 13.2 GB, while the release build ran two sign-offs and 16 own checks beside it:

::

  Out of memory: Killed process 25535 (openroad.bin) ... anon-rss:13203388kB ... oom_score_adj:0
  eco: eco_hold_route failed without DRT-1231 (logs/eco_hold_route_1.log)

The build folder was kept. ``make base-signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` was run again in the same clone from 06:55, with the out-of-memory score of that run raised. Every stage up to ``5_2_route`` was up to date by content; the build went on from ``5_3_eco``.

Its detailed route differed from the release build's (``[INFO DRT-0186] Done with 38348 vertical wires in 12 frboxes and 66478 horizontal wires in 8 frboxes``), and its closing stage needed no repair either:

::

  close: round 0, 5_4_vt_swap
    func SS setup 3.61 0 hold 8.92 0
    func TT setup 99.23 0 hold 11.29 0
    func FF setup 148.57 0 hold 8.24 0
  close: targets met after 0 repair rounds

Its base GDS was written at 08:04:05 (the build's time includes the stop). Sign-off and the own checks ended at 09:05:

::

  SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  8 passed, 1 failed

Setup at sign-off was +5.49 / +99.1 / +149.3 ps at SS, TT and FF, and hold +8.92 / +11.29 / +8.24 ps, both modes. The other own checks passed: idle power 13.06%, SLVT 9.0% of 59,146 cells, 17 chains shifted, four-state, strap share, no shape above M7, and the clock report (5,707 hold cells).


``make model-check`` failed by 0.1 ps, as in record 22's 4-thread build:

::

  model-check: fast   csr_clk            110.2          115.3    +5.1         125.9        130.9    +5.1  earliest, latest
  model-check: FAIL 2 figures differ by more than 5.0 ps between the model and the block

The cause is the one given in record 24: the ``csr_clk`` root buffer stands 111 um from the pin, and the Liberty pin lumps that wire's capacitance. Its fix, a root buffer at the pin, changes the base, so it waits for a later base; part A's two builds do not both pass every own check until then.

What is open
------------

- The ``clk`` spread (73.0 ps against 60), the group means (28.6 ps apart against 15), the hold cells (5,539 against 3,000) and the placed cells (58,952 against 55,000) are the figures of release 1.1 and stay in ``signoff/pending``.
- The timing model's ``csr_clk`` latency is 4.8 to 4.9 ps later than the block's at FF in the release build and 5.1 ps in the 4-thread build, which fails ``make model-check`` (record 24 gives the cause).
- Setup at SS passes by 1.3 to 1.8 ps on the F3 path.
