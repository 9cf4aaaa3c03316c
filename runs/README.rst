Runs
====

One row per run that decided something. Setup is at SS and hold at FF. Up to ``03_placement`` the figures use placement parasitics and ideal clocks; later rows say which parasitics they use.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``01_trial_synthesis``
     - 81ebac3
     - synthesis at 8 and 4 positions
     - 
     - 
     - 
     - 
     - 
     - 30,110 and 28,807
   * - ``02_trial_placement``
     - 81ebac3, 8 positions
     - detailed placement
     - -245 ps
     - -1.11 ns
     - -17 ps
     - 
     - 
     - 32,801
   * - ``03_placement``
     - ec7f093, 4 positions
     - detailed placement, static IR drop
     - +47 ps
     - 0
     - -16 ps
     - 
     - 
     - 32,111
   * - ``04_bench_and_mutants``
     - ec7f093
     - CI: bench, mutants, flow to global placement, early sign-off
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``05_clock_tree``
     - 51e5564, before the fixes of its record
     - global route
     - -10 ps (global route)
     - 
     - -86 ps (global route)
     - 3,174
     - 
     - 33,655 (after the tree)
   * - ``06_first_full_pass``
     - 25b8b85 and the fill-cell fix
     - GDS, full sign-off
     - +3.5 ps (extracted, flow); sign-off in the record
     - 0
     - -108 ps (extracted, flow); sign-off in the record
     - 0
     - 0 router markers; deck in the record
     - 34,074 (standard cells without fill and taps, and macros)
   * - ``07_clock_tree_balance``
     - 2a390b7
     - global route (detailed route under way)
     - -0.45 ps (global route)
     - -0.45 ps
     - -12.7 ps (global route)
     - 0
     - 
     - 34,034 (after the tree and its repair)
   * - ``08_pilot_route_and_eco``
     - 2a390b7, a trial tree of record 07
     - GDS, sign-off of slack, clocks and electrical
     - met (sign-off)
     - 0
     - -53.4 ps at SS, -49.6 ps at FF (sign-off, no hold ECO)
     - 0
     - 0 router markers
     - 
   * - ``09_hold_cells``
     - 3a15416 (``make final``, ``ECO_HOLD=0``)
     - GDS, full sign-off
     - +7.9 ps (sign-off)
     - 0
     - -17.0 ps at SS, -9.9 ps at FF (sign-off, 42 to 45 endpoints)
     - 0
     - 0 router markers; deck passes
     - 33,396 (10,202 standard cells without fill and taps, and macros)
   * - ``10_delay_chains_and_eco``
     - 4da9089 (``make signoff``, hold ECO on)
     - GDS, full sign-off
     - -17.0 ps at SS (sign-off, 22 endpoints)
     - -0.22 ns
     - +3.0 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,464 (10,270 standard cells without fill and taps, and macros)
   * - ``11_model_port_buffers_scan_order``
     - 9fb4490; scratch from the ``4_2`` of the release run
     - global route (port buffers and scan order)
     - +0.27 ps (global route)
     - 0
     - -19.56 ps (global route, before the ECO)
     - 0
     - not routed
     - 33,533 (10,339 standard cells and macros)
   * - ``12_release_1_0``
     - c2ee260 end to end, then 39e9493 (``make signoff``, VT swap)
     - GDS, full sign-off, ``SIGNOFF PASS``
     - +6.1 ps (sign-off)
     - 0
     - +6.4 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,419 (10,225 standard cells without fill and taps, and macros)
   * - ``13_release_1_0_rebuild``
     - 705a37a to the routed block, then f137c84 and a759aa8 in the same clean build folder (``make signoff``)
     - GDS, full sign-off, ``SIGNOFF PASS``
     - +14.5 ps (sign-off)
     - 0
     - +1.8 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,297 (10,103 standard cells without fill and taps, and macros)
   * - ``14_release_1_0_one_run``
     - d2208cd end to end, one ``make signoff`` in a clean build folder
     - GDS, full sign-off, ``SIGNOFF PASS``
     - +14.5 ps (sign-off)
     - 0
     - +1.8 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,297 (10,103 standard cells without fill and taps, and macros)
   * - ``15_clock_spread_after_routing``
     - databases of ``13_release_1_0_rebuild`` (a759aa8); scratch detailed route with the clock nets' non-default rule cleared
     - detailed route and extraction (scratch), clock reports
     - -16.1 ps (extracted, flow)
     - 
     - -16.2 ps (extracted, flow)
     - 0
     - 0 router markers in 33.1 min on 6 threads
     - 33,271 (10,077 standard cells without fill and taps, and macros)
   * - ``16_clock_tree_pilot``
     - scratch copy of the 1.1 flow (248a4fe), and a clean build of 248a4fe to the ECO
     - first pilot: ECO and threshold-voltage swap (stopped on hold); second pilot (9710401): GDS, sign-off slack and electrical
     - first: -37.2 ps (extracted, flow, after the ECO); second: setup met (sign-off)
     - 
     - first: -57.7 ps (extracted, flow); second: -9.8 ps (sign-off, -18.3 ps at SS)
     - 0
     - 0 router markers in 21.5 min on 8 threads
     - 32,987 (9,793 standard cells without fill and taps, and macros, before the ECO)
   * - ``17_clock_tree_second_attempt``
     - scratch copies of the 1.1 flow on the routed ``5_2_route`` of record 16's second pilot; their flows became 6c4e684 and e0adae4
     - ECO in two phases (second attempt), a second balance and a setup repair after routing (third attempt), to ``6_final``; sign-off slack, clocks and electrical
     - second: -5.7 ps; third: +1.9 ps (sign-off)
     - 
     - second: +7.0 ps; third: +6.8 ps (sign-off, +8.3 ps at SS)
     - 0
     - 0 router markers; on these pilots every route of the changed nets was clean at its first try
     - 33,048 (9,853.6 standard cells without fill and taps, and macros; second attempt)
   * - ``18_release_1_1_candidate``
     - e0adae4 end to end, one ``make signoff`` in a clean build folder
     - GDS, full sign-off, ``SIGNOFF PASS``; ``make model-check`` fails
     - +1.8 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,047 (9,853 standard cells without fill and taps, and macros)
   * - ``19_release_1_1``
     - 197decd end to end, one ``make signoff`` in a clean build folder
     - GDS, full sign-off, ``SIGNOFF PASS``, own checks 8 of 8, ``--release`` passes: release 1.1
     - +1.8 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,047 (9,853 standard cells without fill and taps, and macros)
   * - ``20_closure_on_every_rebuild``
     - eed837c end to end, two ``make signoff`` in clean build folders at 8 and 6 threads (7c59fcf stopped in its closing stage); scratch checks of the closing stage on release 1.1's database
     - GDS, full sign-off, ``SIGNOFF FAIL`` on the port window (0.77 ps); own checks 8 of 8
     - +15.4 ps (sign-off)
     - 0
     - +8.9 ps (sign-off, +9.6 at SS, +11.6 at TT)
     - 0
     - 0 router markers; deck passes
     - 33,043 (9,849 standard cells without fill and taps, and macros)
   * - ``21_eco_import_trials``
     - the ECO's import on release 1.1's ``5_4_vt_swap`` (scratch), patched netlists of an ``ID`` change and of ``eco/desc_drop.patch``
     - edits placed and legalized, no route; sign-off ``equiv``, ``rtl`` and ``frozen``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``22_closure_two_builds``
     - e12e824 end to end, two ``make signoff`` in clean build folders at 8 and 4 threads (the 4-thread one resumed after an out-of-memory kill), and ``--release`` on the 8-thread build
     - GDS, full sign-off, ``SIGNOFF PASS`` in both; own checks 8 of 8 at 8 threads, 7 of 8 at 4 (``model-check`` by 0.1 ps); ``--release`` passes
     - +1.8 ps and +5.5 ps (sign-off)
     - 0
     - +7.0 ps and +8.2 ps (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,047 (8 threads)
   * - ``23_eco_desc_drop``
     - the ECO of ``DESC_DROP`` on the 8-thread base of ``22_closure_two_builds``, four runs of ``make eco-signoff`` (8c75bc1 to 388ee1c)
     - ECO GDS and full sign-off of ``rem_eco1``; ``SIGNOFF FAIL`` in runs 1 to 3: clock slew and stale exceptions in run 1, setup at SS by 0.03 and 0.55 ps in runs 2 and 3; ``SIGNOFF OPEN`` in run 4, ``cells_added`` open in all
     - +0.73 ps (run 4, sign-off)
     - 0
     - +9.0 ps (run 4, sign-off)
     - 0
     - 0 router markers; deck passes
     - 
   * - ``24_release_1_2``
     - 388ee1c in a clean clone to the closing stage, which stopped the build; the same build resumed at 9a3795a from ``5_4_vt_swap``, the ECO on its base and sign-off of both (a clean build of 9a3795a beside it was killed for memory in its detailed route)
     - GDS of the base and the ECO, full sign-off: ``SIGNOFF PASS rem``, ``SIGNOFF OPEN rem_eco1`` (``cells_added``); own checks 8 of 8 on both
     - +3.4 ps base, +2.4 ps ECO (sign-off)
     - 0
     - +8.6 ps (sign-off, both)
     - 0
     - 0 router markers; deck passes
     - 33,068 base, 33,094 ECO

   * - ``25_release_1_2``
     - 885cdaa in two clean clones side by side: ``make signoff`` at 8 threads (the release build) and ``make base-signoff`` at 4 threads (resumed once from its stamped stages after the out-of-memory killer stopped its hold-phase route)
     - GDS of the base and the ECO, full sign-off: ``SIGNOFF PASS rem``, ``SIGNOFF PASS rem_eco1``; own checks 8 of 8 on both; 4-thread build ``SIGNOFF PASS rem``, own checks 7 of 8 (``make model-check`` by 0.1 ps)
     - +1.8 ps base, +1.3 ps ECO (sign-off, 8 threads)
     - 0
     - +7.0 ps base, +7.5 ps ECO (sign-off, 8 threads)
     - 0
     - 0 router markers; deck passes
     - 33,047 base, 33,072 ECO

   * - ``26_eco2_power_at_ss``
     - 7920497 to 02a8f2b in one clone: the base built at 0ff268f from an empty folder, then ``make signoff`` at 8 threads on the commits of the record, which kept the base's stages up to ``5_4_vt_swap``; eco2 built again twice after naming faults, and the base's sign-off run again after the out-of-memory killer stopped it
     - GDS of the base, eco1 and eco2 with the leakage recovery, full sign-off: ``SIGNOFF OPEN rem`` and ``SIGNOFF OPEN rem_eco1`` (ir open), ``SIGNOFF FAIL rem_eco2`` (equiv); own checks 7 of 8 on each (idle power at SS)
     - +5.4 ps base, +1.2 ps eco1, +1.3 ps eco2 (sign-off)
     - 0
     - +9.2 ps base, +13.0 ps eco1 and eco2 (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,068 base, 33,093 eco1, 33,094 eco2

   * - ``27_eco2_names_clean_build``
     - 5b9fba7 to 0bdac10 in one clone: the base built from an empty folder at 5b9fba7, then ``make signoff`` at 8 threads at 9e7a17a, which kept the base's stages; eco2 built again from its edit script at 0bdac10 and signed off again
     - GDS of the base, eco1 and eco2, full sign-off: ``SIGNOFF OPEN`` on all three (ir open); own checks 7 of 8 on each (idle power at SS)
     - +1.9 ps base, +1.3 ps eco1, +1.8 ps eco2 (sign-off)
     - 0
     - +12.8 ps on each (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,047 base, 33,072 eco1, 33,074 eco2

   * - ``28_eco2_reset_gate``
     - ea286af in one clean clone with an empty build folder: one ``make signoff`` at 8 threads built the base, eco1 and eco2 and ran every sign-off and own check; eco2's sign-off, stopped by the out-of-memory killer, ran again alone at 4 threads on the same database
     - GDS of the base, eco1 and eco2, full sign-off: ``SIGNOFF OPEN rem`` (26 passed), ``SIGNOFF OPEN rem_eco1`` (27 passed), ``SIGNOFF OPEN rem_eco2`` (27 passed) (ir open); own checks 6 of 8 on each (idle power at SS, ``model-check``)
     - +3.4 ps base, +2.8 ps eco1, +2.9 ps eco2 (sign-off)
     - 0
     - +12.8 ps on each (sign-off)
     - 0
     - 0 router markers; deck passes
     - 33,067 base, 33,091 eco1, 33,094 eco2

Areas include the 23,194 um2 of the 18 macros. ``placed.png`` is the placed design of ``03_placement``. ``routed.png`` is the routed eco2 database of ``28_eco2_reset_gate`` drawn without fill by ``flow/picture.py`` (``make picture PICTURE_ODB=build/eco2/6_final.odb``), and ``eco2_routed.png`` the same database with eco2's cells in red (``make eco-picture ECO_NAME=eco2``). ``eco1_routed.png`` is the ECO database of ``25_release_1_2`` with eco1's cells in red. ``clock_tree.png`` is the clock tree of ``19_release_1_1`` drawn by ``flow/clock_picture.py`` (``make clock-picture``) from ``build/rem/6_final.odb`` of that record.
