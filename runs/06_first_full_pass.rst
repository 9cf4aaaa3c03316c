First full pass
===============

This run took the frozen RTL at 4 positions from synthesis to GDS with ``make final`` and then ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: the sign-off command in full, both modes at SS, TT and FF with extracted parasitics, and beside it the hand-off views and the project's own checks. The flow stages are those of ``runs/05_clock_tree`` with its fixes (pins three tracks apart, ungated registers 29 ps ahead of the mean arrival, hold margin of 30 ps after the tree).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 47,686 cells (44,275 logic cells), 14,533 scan flops after the swap
   * - global placement, stitching
     - 17 chains, 902 or 903 flops on each ``clk`` chain and 86 on ``csr_clk``
   * - clock tree and repair
     - 14,825 hold buffers at a 30 ps margin; setup +0.98 ps, hold -83 ps at FF left where setup would suffer; 54% utilization
   * - global route
     - no overflow (0 of 7.19 million resources); setup -10 ps after repair on global-route parasitics
   * - detailed route
     - 33,715 markers after the first iteration and none at the end, about 95 minutes on 8 threads
   * - ECO on extracted parasitics
     - setup +3.47 ps, so nothing was repaired; hold -107.8 ps
   * - fill and GDS
     - 803,710 fill cells; 40,988,284 shapes on 38 layers

Sign-off
--------

``signoff run signoff/rem.toml -j 8 --record`` ended ``SIGNOFF FAIL rem (not signed off): 25 passed; failed: slack, clocks, electrical`` after 41 minutes. Those three now stand in ``signoff/pending``; ``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, crossings, coverage, bench, gatesim, mutants
     - pass (47,686 synthesized cells; coverage and mutants as in CI; gatesim on both netlists from random starts and all ones)
   * - placement, macros, grid, routing, lvs, drc, ir, power, corners, parasitics
     - pass; no router marker, the DRC deck finds nothing, 808,743 um of signal wire, static drop 0.76% (5.3 mV); power 96.4 mW at TT on ``test=workload``, of which 73.9 mW in the macros
   * - sdc, constrained, exceptions, goals
     - pass; 10 exceptions over 336 endpoints; throughput goals 410.5 and 409.5 cycles at 8 positions, start latency 2
   * - slack
     - setup met in both modes at SS, TT and FF (worst +3.5 ps); hold missed, -104 ps at SS, -86 ps at TT and -78 ps at FF, on 969 to 1,258 of 31,619 endpoints
   * - clocks
     - port registers up to 84 ps from the mean arrival at SS (313 of 2,043 over the 47 ps window), 60 ps at TT, 50 ps at FF; clock-pin slew 85 ps at TT on 6 pins against 60 ps
   * - electrical
     - 13 register-port inputs meet logic with no buffer between
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable (ASAP7 has no antenna rules; nothing frozen; no hardened block; the first recorded run)

The hold misses are the same set in both modes, because hold does not depend on the period. The worst are descriptor and register-port inputs (``desc_data[14]`` to ``u_desc_table.capture_data[14]``, -104 ps at SS): their capture registers sit on gated branches that the tree clocks later than the mean arrival, against input delays of zero from the mean. Hold repair after the tree left these endpoints because the inserted delay would have cost their setup at SS, and the flow's own repair after routing covers setup only.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``
     - PASS: every clock gate passes edges during ``rst_n``; every control output known for 400 ``clk`` and 50 ``csr_clk`` cycles after both resets at their minimum lengths
   * - ``scan-shift``
     - PASS: 17 chains traced in ``6_final.odb`` and shifted in Icarus on its netlist, 0 mismatches and 0 unknown bits
   * - ``gds-layers``
     - PASS: no shape above M7 (38 layers)
   * - ``strap-share``
     - PASS: M6 14.3%; M7 17.2% over the core, 25.6% over the west region and 14.7% over the macro field
   * - ``slvt-share``
     - PASS: 5,555 of 74,335 placed standard cells (7.5%), fill, taps and macros aside
   * - ``clock-report``
     - ``clk`` registers 472 to 649 ps at SS (mean 586, spread 177 ps) and 286 to 395 ps at FF (spread 108 ps); macros 450 to 572 ps at SS; ``csr_clk`` 166 to 203 ps at SS. Utilization 53.5% of the core without taps. Global-route estimates, no SPEF.
   * - ``idle-power``
     - FAIL: idle standard-cell power 5.556 mW of 22.45 mW at full load, 24.75% against 15% (TT, sign-off's power check on each run)
   * - ``views``
     - GDS, LEF abstract, two netlists, SPEF at SS and FF, SDC of both modes, Liberty models at SS and FF

The idle figure does not yet measure the specification's idle. ``test=idle`` has clocks running, no descriptors and the sequencer quiet for about 5,000 cycles, but it ends with a full cell-symbol of traffic to show that the block still works, and the power check averages over the whole run. A power window around the quiet part (``[power] from_ns`` and ``to_ns`` from figures that the bench prints) is the next change; the 24.75% is listed as it stands.

Size
----

The placed design has 74,335 standard cells, against about 48,000 planned. Of these, 14,825 are hold buffers from the repair after the tree and about 3,100 are clock buffers and inverters (the clock nets drive 3,113 of their inputs). The clock spread of 108 ps at FF between gated branches is the cause of most of the hold buffers; a better balanced tree is the main work of the next pass, before any cell is added for hold after routing.

Not run or not checked
----------------------

- No hold repair ran after routing (see ``flow/eco.tcl``).
- The port registers' window: the ungated tree was trimmed to 29 ps ahead of the mean to spare hold buffers at the stream inputs, and its leaves spread a further 55 ps, so the clocks check fails at SS. The tree must place the port registers closer to the mean before hold repair.
- The sign-off command's run and the own checks ran side by side; the step times that ``flow/ci_steps.py`` prints for parallel steps are counted to the moment each is collected, not to its end.
- The clock report reads global-route estimates, not the extracted SPEF.
- The scan shift simulation has no delays, so shift hold rests on static timing alone.
