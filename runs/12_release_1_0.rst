Release 1.0
===========

This is the first build of release 1.0. Release 1.0 was rebuilt with the port buffers at their pins and the scan chains regrouped by clock leaf, and runs record ``13_release_1_0_rebuild`` replaces this one as its release record.

Release 1.0 is built from a clean clone with an empty build folder under ``/var/cache``. The clone of commit c2ee260 ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` once end to end (21:59 to 02:10 UTC, 3 h 33 min to GDS, 40 min for sign-off and the own checks beside it). That run missed setup by 1.0 ps at SS and nothing else. The clone was then moved to commit 39e9493, which adds the threshold-voltage swap after the ECO (``flow/vt_swap.tcl``, stage ``5_4_vt_swap``) and the views of runs record ``11_model_port_buffers_scan_order``, and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran again in the same build folder. Every stage up to ``5_3_eco`` reported up to date (the flow files of those stages are byte-identical between the two commits), and the swap, ``final``, the views, sign-off and the own checks ran. The figures below are those of that second pass unless a row says otherwise.

First pass, commit c2ee260
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - setup +0.57 ps at SS, hold -6.92 ps at FF (flow constraints), no overflow
   * - first detailed route
     - 0 markers after 74 min on 8 threads
   * - hold ECO
     - before: setup +9.46 ps, hold -12.24 ps; 93 hold cells; whole block routed again, 0 markers and 0 antenna violations; after: setup -0.27 ps, hold +11.36 ps (flow constraints, extracted)
   * - sign-off
     - ``SIGNOFF FAIL rem (not signed off): 25 passed; failed: clocks; open: slack``. Slack: setup -1.0 ps at SS in ``func`` on one of 31,653 endpoints (``tx1_tready`` to the enable of clock gate ``_75694_``), met at TT (+103.5 ps) and FF (+148.5 ps), hold met at every corner and mode (+6.4 ps at FF). Clocks: nothing failed under the pending port-window row, so the row had to go (port skew 35.8 ps against 47.2 ps).
   * - own checks
     - clock-report, four-state, scan-shift, gds-layers, strap-share, slvt-share and idle-power pass; views-checks fails (model-check, 25 figures, with the model scripts of c2ee260)

The stream-ready inputs, which set the worst setup paths, reach the clock gates of the reader lanes through three buffers of 10 loads each; the path ends at a gate whose branch runs early. The flow's own timing on the same database read +5.7 ps on the worst path, against sign-off's -1.0 ps, so a repair to the flow's margin of 5 ps did nothing. ``flow/vt_swap.tcl`` therefore swaps the LVT data-path cells of every path within 12 ps at SS to their SLVT twins, which share the layout except the threshold implant, so that no cell moves and no wire changes. It swapped 24 cells (including ``_49192_``, the middle buffer of the ``tx1_tready`` path) and took the flow's setup at SS from +5.7 to +12.9 ps, with hold unchanged (+7.9 ps at SS, +6.4 ps at FF).

Sign-off, second pass
---------------------

``SIGNOFF PASS rem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (38.7 min on 8 threads). The closing count of ``make signoff``: ``8 passed, 1 failed``; the failed step is ``views-checks``, through ``model-check``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - from
   * - setup at SS, ``func``
     - +6.1 ps (``tx3_tready`` to the enable of clock gate ``_75697_``)
     - sign-off
   * - setup at TT and FF, ``func``
     - +103.5 ps, +148.5 ps
     - sign-off
   * - setup at SS, ``shift``
     - +315.4 ps
     - sign-off
   * - hold, both modes
     - +8.3 ps at SS, +13.0 ps at TT, +6.4 ps at FF (``u_csr.cfg2[1][49]`` scan input)
     - sign-off
   * - port registers against the mean, ``clk``, 47.15 ps
     - 35.8 ps at SS, 25.4 ps at TT, 24.0 ps at FF; 0 of 2,043 over
     - sign-off
   * - clock-pin slew at TT, 60 ps
     - 49.7 ps (``u_grid2.gr_data[83]``), 0 of 14,537 pins over
     - sign-off
   * - ``clk`` register arrivals, extracted
     - 533.0 to 616.5 ps at SS (83.5 ps spread, mean 576.7 ps), 317.8 to 368.4 ps at FF (50.5 ps)
     - ``make clock-report``
   * - static IR drop, workload, planned M7 feed points
     - VDD 2.31% (16.1 mV), VSS 2.85% (19.9 mV)
     - sign-off
   * - power at TT, workload
     - 95.34 mW, of which SRAM macros 73.93 mW (estimate) and standard cells 21.41 mW
     - sign-off, ``make idle-power``
   * - idle standard-cell power
     - 2.985 of 21.41 mW, 13.94% (limit 15%)
     - ``make idle-power``
   * - placed standard cells without taps
     - 62,401: logic 44,353, clock tree 3,933, hold 8,545, port buffers 1,520, other repair 4,050; taps 9,001
     - ``make clock-report``
   * - SLVT share
     - 8.9% of 62,401 cells
     - ``make slvt-share``
   * - shapes above M7
     - none; 40,540,852 shapes on 38 layers
     - ``make gds-layers``
   * - strap share of the tracks
     - M6 14.3%; M7 17.2% over the core, 25.6% west, 14.7% over the macro field
     - ``make strap-share``
   * - wire
     - 802,407 um
     - sign-off
   * - DRC, LVS, routing, electrical
     - pass (DRC on 139 of 693 windows, as sign-off draws them)
     - sign-off
   * - mutants
     - pass; mutant 108 survives (listed in the README)
     - sign-off
   * - timing model
     - 4 figures beyond 5 ps, all at ``tx0_tready``: setup -39.9 ps, hold +33.7 ps at SS, -15.5 and +13.5 ps at FF; every other group within 3.7 ps, clock latency within 3.3 ps
     - ``make model-check``
   * - abstract
     - pass
     - ``make lef-check``
   * - four-state, scan shift
     - pass; 17 chains shifted with no mismatch
     - ``make four-state``, ``make scan-shift``

``runs/signoff.csv`` is renewed from this pass (``--record``). ``routed.png`` and ``clock_tree.png`` are drawn from its ``6_final.odb``.

Open after the release
----------------------

- ``model-check`` fails at ``tx0_tready`` (above), whose port buffer stands 116 um from its pin. ``flow/port_buffers.tcl`` holds the fix, judged at placement and global routing only (runs record ``11_model_port_buffers_scan_order``).
- 62,401 placed cells against the planned 48,000, 8,545 of them hold cells. ``flow/scan_reorder.tcl`` cut the hold buffers to 6,535 at global routing on a copy of this run's tree, and the combined flow routed with no marker on 6 threads in scratch; neither has been signed off.
- Mutant 108 survives.
- ``signoff run signoff/rem.toml --release`` has not been run: the model check is open.
