Runs
====

One row per run that decided something. Times are at SS with placement parasitics and ideal clocks unless the record says otherwise. No run has reached the clock tree or routing yet, so overflow and DRC have no figure.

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

Areas include the 23,194 um2 of the 18 macros. ``placed.png`` is the placed design of ``03_placement``.
