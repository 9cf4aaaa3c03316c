Caminha-REM integration notes
=============================

Caminha-REM (``rem_top``) is a hard block of 325.080 x 203.040 um on the ASAP7 stack cut at M7. It takes descriptors on the north edge, the layer and pilot streams on the west edge, streams the finished grid out on the east edge, and has its register port, scan, clock and resets on the south edge. The block uses every layer from M1 to M7 for its own signals and its power grid, and it is fed on M7. These notes give what the chip team needs to place, connect, time and power it. Behaviour at the ports is specified in the interface specification.

Every figure below comes from the release build of release 1.1, commit 197decd (runs record ``19_release_1_1``), unless it names another run. The notes of release 1.0, whose clock pin lies elsewhere, stand at commit d2208cd. Section Release 1.2 gives what changes with release 1.2, commit 885cdaa, from the ECO database of its release build (runs record ``25_release_1_2``).

ECO 2
-----

ECO 2 (runs record ``28_eco2_reset_gate``, on release 1.2's routed database) changes no pin. Every ready, ``tx_pending``, every ``txL_tvalid`` and ``csr_ack`` is now low from the assertion of its reset, before any clock edge, so the chip may rely on no transfer completing at an edge while ``rst_n`` or ``csr_rst_n`` is low. Each of these twelve outputs is its register gated by the reset synchronizer's output, a NOR2 of the register's inverted output and the reset, which is the one gate between the register and the pin; a falling ``rst_n`` reaches them through the synchronizer's flop without a clock edge, within 528 ps of the pin at SS and 353 ps at FF, and a falling ``csr_rst_n`` takes ``csr_ack`` low within 439 ps at SS (the timer with asynchronous set and clear arcs enabled, which sign-off leaves off, on the eco2 database of record 28 and the flow's extraction). Every register stays on its scan chain: the 17 chains hold 14,552 scan flops, as in release 1.2, and the only storage cells outside scan are the four flops of the two reset synchronizers (``make scan-shift`` on the eco2 database of record 28). The power targets are judged at SS (below), and most data cells are RVT after the leakage recovery of every database, so the Liberty models and the GDS hold the RVT cells.

Release 1.2
-----------

Release 1.2 adds one read-only register to the register port, as a functional ECO on the routed block. Nothing changes at the pins: sign-off's ``frozen`` check found no change of ports, pins, pin order or outline against the base, and the ECO's LEF abstract is the base's byte for byte.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - release 1.1
     - release 1.2
   * - 0x000
     - ``ID``
     - 0x52454D01
     - 0x52454D02
   * - 0x004
     - ``DESC_DROP``
     - unmapped: a read or a write returns ``csr_err``, a read returns zero
     - read only: [0] a descriptor was dropped since ``ERROR.desc`` was last cleared, [3:1] cause, [9:4] index, [15:12] cell; a write is ignored without ``csr_err``

Software reads ``ID`` before it uses 0x004. The interface specification gives the causes and the rule where a drop and the clear of ``ERROR.desc`` meet in one cycle.

Figures of the ECO database that differ from release 1.1's below (runs record ``25_release_1_2``). The base of that build gave release 1.1's figures to the tenth of a picosecond in setup and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - hold at SS / TT / FF, both modes (sign-off)
     - +7.50 / +11.67 / +8.96 ps
     - +7.9 / +12.6 / +7.0 ps
   * - setup at SS, ``func`` (sign-off)
     - +1.3 ps
     - +1.8 ps
   * - ``clk`` registers at SS: min, mean, max
     - 406.6, 449.0, 520.6 ps
     - 406.6, 448.9, 479.6 ps
   * - ``clk`` registers at FF: min, mean, max
     - 251.8, 272.9, 304.8 ps
     - 251.8, 272.8, 299.0 ps
   * - model ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` at SS
     - 335.3 and 531.7 ps
     - 335.3 and 488.3 ps
   * - port registers' window at SS
     - 42.4 ps
     - 42.3 ps
   * - total power at TT, workload
     - 95.01 mW
     - 95.00 mW

The latest ``clk`` arrival and the model's ``max_clock_tree_path`` rise by 41 and 43 ps because the ECO's 19 new registers hang behind a new clock gate on an existing leaf (design review, finding E12); the port budgets, which count from the mean, do not move. The model's ``csr_clk`` latency runs 3.2 to 5.1 ps later than the block's in every build so far, because the ``csr_clk`` root buffer stands 111 um inside its pin and the Liberty pin lumps that wire's 21.9 fF: a top that times hold at the register port on the model gains up to 5 ps that the block does not give.

Outline and keep-outs
---------------------

The die is 325.080 x 203.040 um with its origin at the lower left corner, and the core sits 2.16 um inside it on every side. The LEF abstract has exactly that size. It obstructs M1 to M7 over the whole outline (and the threshold-voltage implant layers), because the block's own wiring and straps occupy every layer and the cost-reduced stack has nothing above M7 to cross it with. Top-level nets therefore route around the block and reach its pins from outside the outline.

Pins
----

Pins are 0.024 x 0.084 um shapes on the die edge, at least three tracks (0.144 um) apart. West and east pins are on M4, north and south pins on M5. The spans below are the pin regions that the floorplan gives the pin placer, and the centres are where the release 1.1 build placed them (``make lef-check``).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - planned span (um)
     - pin centres (um)
   * - ``sym0_*`` to ``sym3_*``, ``pil_*``
     - west
     - M4
     - 783
     - y 2.160 to 153.680
     - y 41.052 to 153.660
   * - ``tx0_*`` to ``tx3_*``, ``tx_start``, ``tx_pending``
     - east
     - M4
     - 558
     - whole edge
     - y 64.380 to 144.588
   * - ``desc_*``
     - north
     - M5
     - 66
     - x 18.880 to 72.160
     - x 62.796 to 72.156
   * - ``csr_*``, ``scan_*``, ``test_mode``, ``rst_n``
     - south
     - M5
     - 119
     - x 2.160 to 72.160
     - x 2.172 to 72.156
   * - ``clk``
     - south
     - M5
     - 1
     - x 97.880 to 99.880
     - x 99.804

Clocks and port budgets
-----------------------

``clk`` runs at 0.943 ns (1.06 GHz) and ``csr_clk`` at 8.0 ns, asynchronous to each other. In scan shift both run at 10 ns. The insertion delays below are counted from the clock edge at the source, through the constraints' ``BUFx4_ASAP7_75t_L`` driver and the wire from the pin, to the registers, midway between the early and the late arrival with the block's 5% OCV, on the extracted parasitics of the release 1.1 database (runs record ``19_release_1_1``, ``make clock-report``). The clock pin sits at the south mouth of the first slab's channel and drives a root buffer at the pin, which drives the trunk up the channel to the bank of root clock gates.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - ``clk``
     - 14,449 registers
     - 448.9 ps
     - 406.6 to 479.6 ps
     - 272.8 ps
     - 251.8 to 299.0 ps
   * - ``clk``
     - 18 SRAM macros (estimate)
     - 366.7 ps
     - 344.1 to 386.9 ps
     - 217.2 ps
     - 207.2 to 229.8 ps
   * - ``csr_clk``
     - 88 registers
     - 189.7 ps
     - 181.4 to 206.1 ps
     - 115.5 ps
     - 110.0 to 122.2 ps

Every port budget counts from the mean arrival of its clock at the block's registers, macros left out. A top-level register that launches into the block must therefore be clocked as if it sat at that mean, which at SS is 449 ps after the clock edge at the source of ``clk``, and its data must reach the pin within the budget after that. Outputs are budgeted the same way for the capturing register. Every port is driven or captured by a register with at most one gate between. The constraints assume a ``BUFx4_ASAP7_75t_L`` driver on every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output budget, functional
     - minimum delay
   * - ``desc_*``
     - ``clk``
     - 420 ps
     - 0
   * - ``sym*``, ``pil_*``
     - ``clk``
     - 380 ps
     - 0
   * - ``tx*``
     - ``clk``
     - 425 ps
     - 0
   * - ``csr_*``
     - ``csr_clk``
     - 4.0 ns
     - 0
   * - ``scan_in``, ``scan_out`` 0 to 15, ``scan_en``, ``test_mode``
     - ``clk``
     - 30% of the period
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``csr_clk``
     - 30% of the period
     - 0

The Liberty model refers every setup and hold value and every clock-to-output table to the clock at its ``clk`` and ``csr_clk`` pins, and already holds the internal insertion delay. It must be timed with propagated clocks, because with an ideal clock OpenSTA takes the internal tree delay off every check. The model also gives the earliest and the latest clock pin inside as ``min_clock_tree_path`` and ``max_clock_tree_path`` (335.3 and 488.3 ps on ``clk`` at SS, runs record ``19_release_1_1``), which a top-level tree builder can balance against. The budgets themselves are not in the model. They are in the SDC view, which names the register nearest the mean as the reference of every port delay.

Each corner has two models of the same cell: ``rem_top_func_CORNER.lib``, the late model, for setup, and ``rem_top_func_CORNER_min.lib``, the early model, for hold, read with ``read_liberty -max`` and ``read_liberty -min`` (``set_min_library`` in other timers). ``write_timing_model`` gives each output one clock-to-output table, from its latest path, and Liberty has no second table for the early path of one arc; OpenSTA keeps the first of two equal arcs. The early model is therefore the late one with each clock-to-output table moved by the nominal spread between that output's latest and earliest path, by edge (up to 47 ps at SS). A top that reads only the late model times hold at the outputs on the latest path, which is optimistic.

``write_timing_model`` leaves out every OCV derate, and a top derates only the model's clock-to-output arcs, so ``flow/views_corner.tcl`` raises each input's setup and hold values by what the derates cost its worst path in the block. The models are written from constraints without a driver on the clock ports and without output loads, because the tool would otherwise count the clock driver into every arc and keep the constraints' output load in its tables. The ``clk`` pin drives the root buffer at the pin itself, so the models take the slew that the constraints' driver gives there, 16.2 ps at SS and 9.0 ps at FF, as a transition on ``clk``: their setup, hold and latency values hold for that slew, and a top that brings a much slower edge to the pin should allow for it. The data inputs keep their ``BUFx4`` driver, since the setup and hold values are single values and need the driver's slew at the port buffer. The resets are bounded with ``set_max_delay -ignore_clock_latency``, so their setup values are raised by the capture tree that the model takes off.

``make model-check`` compares both models with the block's own timing at each corner (model slack less block slack, largest at any port of the group). In release 1.1 the models are within 4.0 ps at SS and 4.7 ps at FF at every port group, and the clock latencies within 4.9 ps, against a tolerance of 5 ps (runs record ``19_release_1_1``). The candidate build (runs record ``18_release_1_1_candidate``) wrote its models with a sharp edge at ``clk`` and failed at SS: the stream, descriptor, transform and scan inputs read 5.0 to 7.5 ps worse in setup and 6.8 to 8.9 ps better in hold than the block, and the outputs the other way; the ``clk`` transition above is the fix. In release 1.0 every group was within 4.1 ps at SS and 3.4 ps at FF. The port buffers stand at their pins; in the first release build, runs record ``12_release_1_0``, the buffer of ``tx0_tready`` stood 116 um inside and the model read 33.7 ps optimistic in hold there.

The chip should still be signed off flat, with the block's netlist and SPEF views and its SDC, and the Liberty models used to plan and to close the top level on the way there.

Hold inside the block keeps at least 5 ps for flat timing at the chip: +7.0 ps at FF, +7.9 ps at SS and +12.6 ps at TT at sign-off, in both modes (runs record ``19_release_1_1``; release 1.0 had +1.8 ps at FF). The block was timed with a ``BUFx4_ASAP7_75t_L`` on its clock ports, and a flat run sees the chip's own tree there, whose slew moves the early and late arrivals inside. A flat run that finds hold misses inside the block is answered by the block's hold ECO (``flow/eco.tcl``) on the block's database with the chip's clock slew at the ports, not by buffers placed from the top.

Resets and modes
----------------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer inside the block, so the chip needs no timed release. Each pin is bounded to 943 ps from the pin to its synchronizer, without a hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
   * - ``csr_rst_n``
     - ``csr_clk``
     - 4 ``csr_clk`` cycles

Both clocks must run during a reset. In functional mode ``test_mode`` and ``scan_en`` are held at 0. In scan shift both are 1, both clocks run at 100 MHz, and every clock gate is open.

Scan chains
-----------

The block has 17 chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``. They shift at 100 MHz and never mix clocks, so no lockup latch is needed between them at the top. The ASAP7 scan flop has only an inverted output, so a chain with an odd number of inversions delivers the complement of what was shifted in. Every functional register is on a chain; only the four flops of the reset synchronizers are not.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - inverting
   * - 0
     - ``clk``
     - 902
     - no
   * - 1 to 15
     - ``clk``
     - 903
     - yes
   * - 16
     - ``csr_clk``
     - 86
     - no

Supplies and power
------------------

The block has one supply pair, VDD and VSS, on 43 M7 straps each. The straps are 0.544 um wide, run from y 2.151 to 200.889 um, and repeat every 5.120 um over the west region (x below 72 um) and every 8.576 um over the macro field. The chip feeds each rail on those straps at a 50 um pitch, VDD offset by 25 um from VSS, and along every core edge at the same pitch. Run 06 places 48 VDD and 40 VSS feed points.

The specification allows 3% of static drop per rail from the supply to the cells, at SS (0.63 V, 100 C), and the drop of the chip's grid and the block's grid add. Fed at the planned points (``signoff/rem.sources.toml``, written by ``make power-sources``), the sign-off drop of the block at the workload's power at SS is 2.61% on VDD (16.5 mV) and 3.12% on VSS (19.6 mV), with the macros at the specification's one access per cycle. VSS misses the limit by itself, at a grid macro of the macro field (x 174.7, y 158.8 um), so the chip has no room left on VSS over the field. Feed points at a 25 um pitch over the macro field took the block's estimate on the placed design from 2.49% to 1.06% (record 26); that is the change that closes it, and it belongs to the chip's bump plan.

.. list-table::
   :header-rows: 1

   * - load (SS, sign-off power check)
     - total
     - SRAM macros (estimate)
     - standard cells
   * - full load (``test=workload``)
     - 90.59 mW
     - 73.92 mW
     - 16.67 mW
   * - idle (``test=idle``, its quiet part)
     - 35.47 mW
     - 32.94 mW
     - 2.535 mW (15.21% of full load, against 15%)

The drop, the power and the idle share are those of the handed-off database, eco2 of runs record ``28_eco2_reset_gate`` (sign-off ir and power, and ``make idle-power``), after the leakage recovery, which puts most data cells in RVT. The idle figure is taken over the quiet part of the idle run, between the ``idle_from_ns`` and ``idle_to_ns`` figures that the testbench prints (runs record ``04_bench_and_mutants``). The idle share misses its limit by 0.21 points, and most of the leakage left in idle is in the LVT clock tree.

Views
-----

``make views`` writes every view from the routed database and the GDS into ``build/rem/views`` (``VIEWS_DATABASE``, ``VIEWS_GDS`` and ``VIEWS_DIR`` move it), and rebuilds a file only when its inputs change. ``make views-checks`` builds them and then runs ``lef-check`` and ``model-check``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
     - corners and modes
   * - layout
     - ``rem_top.gds``
     - merging into the chip's GDS. It holds M1 to M7 only (``make gds-layers``). The 18 SRAM macros are empty cells, because the kit has no layout for them.
     - 
   * - abstract
     - ``rem_top.lef``
     - floorplan and routing of the chip
     - 
   * - timing model
     - ``rem_top_func_slow.lib``, ``rem_top_func_fast.lib`` (late), ``rem_top_func_slow_min.lib``, ``rem_top_func_fast_min.lib`` (early)
     - timing of the chip while it is integrated: the late model for setup, the early one for hold. Each corner is written in a session of its own, from the functional constraints without clock drivers or output loads.
     - functional, SS and FF
   * - netlist
     - ``rem_top.v``, ``rem_top_pg.v``
     - flat timing and simulation (taps, fill and decap left out), and LVS (every instance, with supplies)
     - 
   * - parasitics
     - ``rem_top_slow.spef``, ``rem_top_fast.spef``
     - flat timing. ASAP7 has one set of extraction rules, so both are the same extraction, and run 06's equals sign-off's.
     - SS and FF
   * - constraints
     - ``rem_top_func.sdc``, ``rem_top_shift.sdc``
     - the block's own constraints, flattened, with their reference registers named for this netlist
     - functional and shift

Estimates
---------

The SRAM macros have only a typical Liberty view, which the block's timing uses at every corner with a 10% derate. Every figure that rests on it is an estimate: the macro power, the static drop (which takes the macros' power from the same view), the arrivals at the macro clock pins, and the model's earliest internal clock path, which ends at a macro.
