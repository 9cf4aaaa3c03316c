Delay chains, wide leaves and the hold ECO
==========================================

Record 09 left hold at -17.0 ps on 42 to 45 endpoints, clock-pin slew at 67.6 ps on 3 pins and idle power at 15.40%. This record changes the balance and the ECO for all three and runs ``make signoff`` on the result. Stages from ``4_2_balance`` on were rerun with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 092e455; everything before is unchanged.

Causes
------

Idle power. The power report of the idle window of record 09 (``instances.tsv`` of sign-off's power check, TT, quiet part only) split the 3.356 mW of standard cells as follows:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - active in idle
     - power
   * - balance cells (``clkbal_*``, 1,062 BUFx2 and 24 BUFx12)
     - 1,086
     - 477
     - 0.777 mW
   * - tree builder's buffers and inverters
     - 2,934
     - 187
     - 0.996 mW
   * - registers (clock pins of the ungated ones)
     - 14,537
     - 1,049
     - 1.333 mW
   * - logic, hold cells, clock gates
     - 43,552
     - 55
     - 0.250 mW

A cell counts as active when its internal and switching power exceed 20 nW. Leakage is 0.18 mW of the total. The chains of the ungated groups run in idle, and every element was a BUFx2. HB1xp67 gives about the same delay (14.1 against 15.5 ps at TT into a small load) for 0.23 against 0.52 fJ of internal energy a cycle and 0.32 against 0.55 fF of input, so the balance now builds its chains from HB1xp67. A BUFx2 stays where a chain drives a clock gate (2.3 fF) or a macro.

Clock slew. ``u_grid3.write_done`` sat 74 um from the BUFx12 of its leaf, the only far sink of a leaf of nine; its pin saw 72.6 ps at SS and 67.6 ps at TT. The balance now splits every leaf with a sink more than 40 um from its buffer, as it splits late leaves, into clusters of at most six within 15 um on BUFx4 cells.

Hold ECO. The router's stops on untouched pins (``DRT-1231``) followed the ECO wherever wires were kept beside new cells (records 08 and 09). The ECO now removes every signal wire once the repair is legalized and routes the whole block again from the guides, which the global router keeps for untouched nets and renews for changed ones. The hold margin of the repair is 10 ps, to cover the change from the new route, and setup repair keeps 5 ps.

The ECO on the routed block of record 09
----------------------------------------

Before the new tree reached it, the ECO of 092e455 ran on a scratch copy of the routed database of record 09 (``ECO_HOLD=1``, 6 threads, beside another route). The repair found 137 hold endpoints at -17.0 ps and inserted 67 hold cells (149 cells new, resized or moved); all 64,027 signal wires were removed. The router passed every iteration where the earlier attempts had stopped, and ended with no marker after its sixth iteration, in about 2.5 hours. A new extraction of that database gave, with the flow constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after
   * - setup at SS
     - +7.9 ps
     - +8.9 ps
   * - hold at SS
     - -17.0 ps, 41 endpoints
     - -0.07 ps, 1 endpoint (``u_reader.g_layer[1].spare_valid[1]``)
   * - hold at FF
     - -9.9 ps, 44 endpoints
     - +0.9 ps

The new route moved that endpoint by about 10 ps against the repair's estimate. This database was not taken to sign-off.

Mutants
-------

Mutant 97 (``flush_drop`` inverted in the enable of ``u_gate_front``) keeps the front gate open in idle and lets it close while surplus pilot beats wait. With five or six surplus beats staged and nothing following, they stay staged, and the next pilot beats see a gap in ``pil_ready``. The specification now gives the rate at which an empty staging takes beats (one in each of the six cycles after valid rises) and says that ``n`` staged surplus beats are gone ``n`` cycles after the last window when nothing else happens. ``test=errors`` checks that rate before and after a cell-symbol with 16 PTRS pilots and ``pilot_shift = 6``. On a copy of the RTL with the mutation, ``test=errors`` ends ``BENCH FAIL errors: staging after a long pilot stream: stream 4 took beat 2 of an empty staging 3 cycles after valid rose, not 2``; the unmutated RTL passes all eleven runs.

Mutant 108 (``u_grid0.write_active`` stuck at 0) delays each layer-0 grid write that no other write follows until the grid clock runs again. The write still lands before any read of it, and none of eleven runs or six long random probes showed a difference at a port. The specification now states the rule at the macro clock pins that it breaks. Checks bound to the macro models caught it in every run, but sign-off's design check fails a bench that reaches inside the design (``bench/inside``), so they are not in the bench and 108 survives.

``signoff run signoff/rem.toml --only lock,design,bench,mutants -j 3`` on 4da9089: lock, design and bench pass; mutants 30 of 30 over all modules (one more proved equivalent), 19 of 20 in control logic, survivor 108.

Timing model
------------

``model-check`` on the database of record 09 failed on 56 figures. Three causes were in the project's own scripts. The model's clock-to-output tables still held the constraints' 5 fF output load, because ``write_timing_model`` removes the loads after the parasitics are read and that change is not timed: the model constraints now skip ``set_load`` as they skip ``set_driving_cell``. ``write_timing_model`` leaves every derate out, and a top derates only the model's clock-to-output arcs: ``flow/views_corner.tcl`` now raises each input's setup and hold values by what the derates cost its worst path in the block (up to 45 ps at SS). The latency rows compared a derated block figure, counted from the first cell behind the pin, against a nominal tree path counted from the pin: both sides are now nominal and count from the clock source. On the same database the check then failed on 29 figures. What is left is output hold (the model has one clock-to-output table per edge, from the latest path, up to 39.6 ps optimistic at SS), inputs up to 8 ps off (single setup and hold values at an ideal data edge) and the reset bound, which the model cannot carry.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - balance
     - 14 late or wide ``clk`` leaves split into 44 clusters; 681 HB1xp67, 316 BUFx2, 52 BUFx4 and 23 BUFx12 balance cells
   * - global route
     - no overflow; setup -9.6 ps on one endpoint (``_75704_/ENA``), hold -16.6 ps (global-route parasitics)
   * - detailed route
     - 32,993 markers after the first iteration, none at the end; 97 minutes on 8 threads beside the scratch ECO
   * - extraction, flow constraints
     - setup -15.7 ps on 14 endpoints, hold -28.1 ps on 112
   * - ECO repair
     - 32 cells resized, 28 hold cells; setup +8.1 ps, hold +10.1 ps; 135 cells new, resized or moved, 64,644 wires removed
   * - ECO route
     - no marker after the seventh iteration, about 60 minutes on 8 threads; no antenna violation

Clock tree on extracted parasitics
----------------------------------

``make clock-report`` on ``build/rem/6_final.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - this record
     - record 09
   * - ``clk`` register arrivals at SS (min, mean, max)
     - 531.6, 583.1, 675.3 ps
     - 513.4, 556.7, 601.7 ps
   * - spread at SS, FF
     - 143.7 ps, 52.0 ps
     - 88.3 ps, 53.0 ps
   * - port registers outside the 47.2 ps window at SS
     - 373, worst +75.5 ps
     - none, worst +45.0 ps
   * - hold cells
     - 8,895
     - 8,172
   * - clock-tree cells
     - 3,999
     - 4,020

The spread comes from the inferred gates that hang off the root without a root gate (765 registers, 579.7 to 675.3 ps at SS), and below them the tree of ``u_reader``'s stream-ready registers. Their delay sits in chains of 13 to 15 HB1xp67 cells in front of each gate's clock pin. The balance measures the chains with every element stacked at the pin, before its closing ``detailed_placement``. Legalized, each element drives 0.4 to 0.9 fF of wire and pin instead of 0.3 fF, and an HB1xp67 at SS then takes 22 to 27 ps instead of about 19 ps (report of ``u_reader.g_layer[3].next_addr[3]`` at SS, extracted). BUFx2 chains lost far less to the same wire, which is why record 09 kept its window. At FF the chains are shorter in time and the spread stays 52 ps. Next, the balance must legalize before each pass measures, or place each chain in a row, so that the last pass corrects what legalization adds.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran for 41.9 minutes. ``signoff run`` ended ``SIGNOFF FAIL rem (not signed off): 26 passed; failed: slack, clocks``; ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - hold met in both modes at every corner (+3.0 ps at SS, ``tx1_tready`` to ``u_reader.g_layer[1].port_data[103]``); the pending hold row has nothing under it and is removed. Setup -17.0 ps at SS in ``func``, ``tx2_tready`` to ``u_reader.g_layer[2].port_data[50]``, 22 of 31,653 endpoints (-0.22 ns in all); +73.7 ps at TT, +113.7 ps at FF
   * - clocks
     - clock-pin slew at most 44.1 ps (record 09: 67.6 ps on 3 pins); the pending slew row is removed. Port skew at SS: 373 of 2,043 port registers over the window, worst 75.5 ps against 47.2 ps
   * - electrical, ir, drc, lvs, routing, power, every other group
     - pass; IR drop VDD 2.36%, VSS 2.84%

Own checks beside it: four-state, scan-shift, gds-layers, strap-share (M6 14.3%, M7 17.2%, west 25.6%), slvt-share (8.9% of 62,842 cells) and idle-power pass. idle-power: 3.03 of 21.48 mW, 14.11% (record 09: 3.356 of 21.79 mW, 15.40%). clock-report fails at SS on the port window; views-checks fails in ``model-check`` on 30 figures (output hold up to 48.3 ps at SS and 24.4 ps at FF, inputs up to 6.7 ps, the reset bound), and ``lef-check`` passes.

The setup miss is on the stream-ready inputs whose port registers moved late at SS. The flow's ECO reported setup at +8.1 ps with the flow constraints after its repair; why sign-off sees -17.0 ps on these input paths was not traced in this record. The verdict with the new pending list was not rerun.

Balance legalized before it measures
------------------------------------

``flow/cts_balance.tcl`` now runs ``detailed_placement`` after every pass, so each pass measures the chains as they will stand. That change was taken, in a scratch folder with the scripts of the change and 8 threads, from ``4_1_cts.odb`` of this record through the balance, the repair after the tree and global routing, and judged there on global-route parasitics. It has not been routed or signed off.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - this record
     - balance legalized
   * - ``clk`` registers at SS (1st percentile, mean, 99th percentile, max)
     - 604.6, 639.9, 705.3, 736.6 ps
     - 600.2, 638.0, 668.7, 676.9 ps
   * - ``clk`` registers at FF (1st percentile, 99th percentile)
     - 359.7, 401.0 ps
     - 349.0, 399.8 ps
   * - setup after repair
     - -9.6 ps
     - +0.7 ps
   * - hold (before the ECO)
     - -16.6 ps
     - -10.5 ps

The late groups below the inferred gates off the root are gone. Whether the port window at SS closes is judged on the routed block.
