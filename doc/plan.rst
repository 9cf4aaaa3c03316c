Caminha-REM design plan
=======================

Caminha-REM is the resource-element mapper and grid assembler of the distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of one cell-symbol per layer in SRAM, and streams each finished cell-symbol to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is a single flat level named ``rem`` with top module ``rem_top``, closed on ASAP7 with the metal stack cut at M7 and a core clock of 1.06 GHz (0.943 ns).

The ports, registers and every behaviour seen from outside are specified in the interface specification. This document covers how the block is built: the pipeline, memories, clocking and resets, the floorplan, the power grid and the budgets that size them.

Throughput
----------

A cell-symbol is 273 RBs, 3,276 subcarriers. The write side handles ``POSITIONS`` subcarriers of all four layers per cycle, which we call a window. At 8 positions a cell-symbol is 410 windows (the last holds four subcarriers and four padding positions), and at 4 positions it is 819.

The block is built with 4 positions, the size whose placed cell count comes nearer to the planned 48,000 (trial synthesis record in runs/). With one window per cycle a cell-symbol enters in about 821 cycles, 774 ns, and sixteen cells take 12.4 us, 35% of the 35.7 us symbol period at 30 kHz. That is inside the two fifths that the L1 timeline allows. The read side sends one 128-bit word per cycle on each of the four outputs, so a cell-symbol leaves in 410 cycles plus the start handshake and up to three empty cycles after the start, and in steady state it leaves at the rate it enters. At 8 positions both sides take about 425 cycles.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - descriptor table
     - ``rem_desc_table``
     - checks descriptors, writes accepted allocations into the half of the table being filled, keeps the header fields in registers
   * - expander
     - ``rem_expander``
     - codes every position of every layer as data, pilot, reserved or empty, owns the bitmap table
   * - prefix count
     - ``rem_prefix``
     - data index per layer and pilot index in stream order, window counts, window FIFO and the stall decision
   * - pilot staging
     - ``rem_pilot_stage``
     - six beats of pilot values, hands each window its pilots
   * - layer lane (four)
     - ``rem_lane``
     - 48-value staging ring, scatter crossbar and grid write register of one layer
   * - grid (four)
     - ``rem_grid``
     - four 256x128 macros of one layer as two halves
   * - read sequencer
     - ``rem_reader``
     - half control, start handshake, prefetch and the four AXI4-Stream outputs
   * - register port
     - ``rem_csr``
     - request and acknowledge on ``csr_clk``, the crossing, configuration, status and error registers
   * - wrappers
     - ``rem_sram_256x128``, ``rem_sram_128x64``, ``rem_clock_gate``, ``rem_sync``, ``rem_reset_sync``
     - the only modules that name kit cells and macros

A window passes six stages. E1 issues it and works out the RB and the subcarrier in the RB of each position. E2 compares the positions against the current and the next allocation (eight subcarriers touch at most two RBs, so at most two allocations) and applies the reference-signal patterns and the bitmap bit. E3 counts prefixes and pushes the window, with its codes and exact counts per layer, into a FIFO of three entries and a registered head. E4 is the staging read at the head of that FIFO. The head moves on, for all four lanes and the pilot staging together, once every lane and the pilot staging hold the values that the head needs. This is the only stall point of the data path, and a window never stalls after it. E5 scatters the values into the grid word and E6 writes the macro.

The front end runs ahead of the lanes by the FIFO depth. It stops only when the FIFO is full, when no cell-symbol of descriptors is held, or when no grid half is free.

Staging depth. A slot that E4 frees reaches the source as a ready about four cycles later (ready register, source, port register, ring write). At eight values a window that is 32 values in flight, plus the eight the window takes and up to eight left in a partial beat, so each ring holds 48 values (six beats). The pilot staging holds six beats of sixteen values on the same reasoning.

Stream framing. Each stream carries a marker on the last beat of every cell-symbol, and a cell-symbol without values on a stream takes one padding beat. The counts from the codes decide how many values a cell-symbol takes from each stream, and the marker is checked against them. A short or long stream is confined to its own cell-symbol.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - grid
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 16
     - four per layer: half 0 is macros 0 and 1 (words 0 to 255 and 256 to 511), half 1 is macros 2 and 3; 410 of 512 words used
   * - descriptor table
     - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 1
     - two halves of 64 allocations; the header fields of each half are registers
   * - bitmap table
     - ``fakeram7_128x64``
     - 1
     - 25 rate-matching bitmaps of five words each

All macros are single port. In the tables the expander always wins and the other side takes free cycles. The kit has no model of ``fakeram7_128x64`` and its model of the grid macro ORs writes into the old word, so the project has its own simulation models of both in ``sim/``. The macros have only a typical Liberty view, so their timing carries a 10% derate, and every macro figure is an estimate.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - domain
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - everything except the register-port side of ``rem_csr``
   * - ``csr_clk``
     - 8.0 ns
     - 10 ns
     - register-port side of ``rem_csr``

The two clocks are asynchronous. The register port crosses into the core as a four-phase level handshake: the request flag passes a two-flop ``rem_sync``, while address, data and write enable are held stable in registers, and the acknowledge with the read data comes back the same way.

The idle limit (standard-cell power at most 15% of full load) calls for gating at the root. The root clock gates sit together in one bank at the west end of the corridor between the macro rows.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_gate_front``
     - descriptor table, expander, prefix count, pilot staging
     - descriptors or pilot beats are offered or held, windows are in flight, a bitmap access waits
   * - ``u_gate_lane0`` to ``3``
     - one staging lane
     - beats are offered or staged, or windows are in the lane
   * - ``u_gate_grid0`` to ``3``
     - the four macros of one layer
     - that lane writes or that layer reads
   * - ``u_gate_read0`` to ``3``
     - the read sequencer of one layer with its output FIFO
     - that layer prefetches or streams
   * - ``u_gate_cfg``
     - configuration banks
     - a configuration write is executed

Synthesis adds gates below these for register banks with a common enable. Every gate opens while its reset is asserted, because registers reset synchronously and need edges. The port ready registers, synchronizers and the small always-on control are on the free clock, and a ready is high only while the registers behind it are clocked.

Clock tree
~~~~~~~~~~

The tree is planned from where the sinks are. In the placed block the 14,467 ``clk`` sinks (registers, clock gates and macros) have their centre at (103.8, 100.7) um, on the corridor above the first slab's channel, and two thirds of them lie in the west region. The tree has a fixed trunk that ends in a bank of all root gates, and one subtree below each gate, which the tree builder makes. It is balanced on placement estimates before routing and again on the routed block.

.. list-table::
   :header-rows: 1

   * - element
     - place
     - cells
     - why
   * - clock pin
     - south edge, at the mouth of the first slab's channel (x = 98.9 um, within 1 um)
     - 
     - Straight below the sinks' centre, with a free channel above it. The register port, scan and reset pins stay on the south edge under the west region.
   * - root buffer
     - at the pin
     - BUFx16f
     - The specification drives every port with a BUFx4. In release 1.0 the port net was 157 um long and the BUFx4 took 59.5 ps to drive it; now it drives about 5 fF.
   * - trunk
     - up the channel, about 100 um
     - 
     - One net with one load at its far end.
   * - bank
     - corridor centre line above the channel (the bank point)
     - bank driver BUFx16f, 14 root gates ICGx4 in two columns within 3 um of it, free-branch driver BUFx12
     - Every root gate hangs on one short net, so all of them see one arrival by construction, and the balance needs no delay in front of any gate.
   * - free branch
     - from the bank
     - tree builder
     - The 929 ungated registers and the 21 gates that synthesis put on the root.
   * - subtrees
     - from each gate
     - tree builder: BUFx12 at the root, BUFx4 to BUFx12 below, clusters of 20 sinks within 40 um
     - One subtree for every clock gate's output, root and inferred, and one for ``csr_clk``.
   * - macro branches
     - a BUFx8 beside each pair of macros whose clock pins lie within 40 um on one gate's output: the two macros at each channel end, and the two tables
     - BUFx8, and one BUFx12 feeder beside the gate where the pair lies more than 30 um from it, with a second BUFx12 halfway where it lies more than 90 um away
     - The macros must arrive ahead of the registers (offsets below), so they hang on the gate's output, above the subtree.

The ICGx4 is used for every root gate because an ICGx1 drives the root of its subtree with about 90 ps of slew at SS. The root gates and the three trunk buffers are placed FIRM before the tree builder runs, because the builder otherwise moves every clock gate to the centre of its sinks and the driver of a root net to the root of its tree, which undoes the bank. The builder is given exactly the nets that it builds (``-clk_nets``); the trunk and the bank net are not rebuilt. It runs without a non-default rule and without dummy loads.

Groups and balance
~~~~~~~~~~~~~~~~~~

A group is the set of registers or macros below one gate, one macro buffer or the free branch. The builder makes each subtree well, but it does not balance the subtrees against each other: their insertion delays differ with their size and their distance from the bank, by tens of picoseconds at SS. The balance (``flow/cts_balance.tcl``) evens them out in this order:

1. The builder's own delay buffers come out.
2. A leaf that arrives far after the rest of its group, or has a sink more than 40 um from its buffer, is split into small clusters.
3. The leaves of each group are brought to the group's late end (90th percentile by sinks).
4. The root gates are checked against one arrival; with the bank they agree within a picosecond, and no delay goes in front of them.
5. Every group is brought to one target, the latest group of 16 sinks or more, by chains of HB1xp67 delay cells, each as high in the tree as it serves. Chains for the registers below a root gate sit right after the gate, so that they run only while it is open. A BUFx2 ends a chain that drives a clock gate or a macro.

The balance judges every sink by the mean of its SS arrival and its FF arrival scaled to SS, because branches with long wires slow down less from SS to FF than chains of cells, and a tree balanced at one corner alone stays spread at the other. Every sink is aimed at the common target plus a planned offset:

.. list-table::
   :header-rows: 1

   * - sinks
     - offset
     - reason
   * - input port registers (the first register behind each data input)
     - 18 ps early
     - Input budgets count from the mean arrival with a minimum delay of zero, so a late input register needs hold buffers at the pin. At SS they come out up to twice the aim early, inside the 47 ps window.
   * - macros
     - 80 ps early
     - The macros need 50 ps of hold at every corner on data that a register launches. The write paths have time to spare and the read paths gain.
   * - all other registers
     - none
     - 

The gates that synthesis inferred keep their delay in front of their clock pins, not after them. Their enables come from registers of their own group or from the transform ready inputs, which carry up to 425 ps of external delay, and an inferred gate clocked early would take that time from the enable path (the worst setup path of release 1.0 at SS ends at such a gate).

The estimate and the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance works on placement estimates, which price clock wires at M5's resistance and capacitance per micron. In release 1.0 a few long trunk nets extracted 35 to 45% below that estimate, so their groups arrived up to 36 ps early on the routed block (runs record ``15_clock_spread_after_routing``). The trunk of this tree has no such net below the bank: the only long trunk net, up the channel, is common to every sink. The long nets that remain are the tops of the subtrees that reach far from the bank, which differ from group to group.

Much of that gap was the tree builder's non-default rule (double spacing), which it put on 506 nets of release 1.0. Measured on the routed 1.0 block net by net (``flow/clock_nets.tcl``), the nets with the rule extract about 0.125 fF/um and those without it 0.171 fF/um, against 0.172 fF/um in the estimate, on every layer from M4 to M6. The leaf nets, which the timer estimates with the signal value, agree in delay within 2 ps at the 90th percentile. The new tree is built without the rule, which also takes detailed routing from about 90 to about 25 minutes.

That is not enough on its own. Single long nets still extract far from the estimate, the long M5 runs over the macros lowest (about 0.100 fF/um), and on the routed pilot the group means came out between 5 ps later and 35 ps earlier than estimated, ``u_gate_lane3`` earliest. No single setting of the clock wire estimate took that range under 35 ps (runs record ``16_clock_tree_pilot``). So after routing the groups are balanced again on extracted parasitics, at the start of the ECO stage and before its hold repair, by the same passes as before routing: leaves to the late end of their group, then every group to the latest group of 16 sinks or more. The passes work on placement estimates that carry each sink's difference between extraction and estimate, so that the new chains count with their own wires, which the SPEF lacks. Each chain goes in front of its gate or leaf buffer, with its first cell on the old pin, so that the old net keeps its shape and, until it is routed again, close to its extracted parasitics. The chains are routed as the changed nets of the ECO's first phase, every other net keeping its wire, and the block is extracted again before hold is repaired (below). In the first attempt the chains and the hold buffers were routed together, and since that route stopped with ``DRT-1231`` the whole block was routed again from its guides; every clock net then had new wires, the balance no longer held and hold was missed at sign-off (runs record ``16_clock_tree_pilot``).

Judging the tree
~~~~~~~~~~~~~~~~

The tree is judged before routing, on placement estimates after the repair stage, and again on the routed and extracted block (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - after the tree (estimate)
     - routed and extracted
   * - spread of the register arrivals at SS
     - 55 ps
     - 60 ps
   * - group means at SS
     - within 10 ps
     - within 15 ps
   * - spread of the register arrivals at FF
     - 40 ps
     - 45 ps
   * - mean insertion delay at SS
     - 430 ps
     - 450 ps
   * - hold cells, those at input pins and macro inputs included
     - 2,700
     - 3,000 in all
   * - port registers outside their window
     - none
     - none (sign-off)
   * - standard-cell power in idle against full load
     - 
     - at most 15% (``make idle-power``)

As built, in release 1.1 (runs record ``19_release_1_1``, whose clock figures equal those of the candidate, runs record ``18_release_1_1_candidate``), the routed tree meets the mean insertion delay (448.9 ps), the port window (no register outside) and idle power (13.05%), and misses the spread at SS (73.0 ps) and at FF (47.1 ps), the group means (28.6 ps apart at SS) and the hold cells (5,539). The group means miss because the balance evens them in a mean of SS and scaled FF arrivals (finding T7).

Hold is repaired with the flow constraints, which leave ``scan_en`` and ``test_mode`` free, so that the shift paths between scan flops are repaired together with the functional ones. It is repaired after the tree at SS and FF with a 15 ps margin, which covers the change of hold slack from placement estimates to the routed block (over the endpoints within 40 ps of a miss in the first full pass, -0.3 ps at the median and -13.4 ps at the first percentile). What is left after routing is repaired by the ECO stage's second phase with a 10 ps margin, on the extraction of the block with the rebalanced tree routed, after a setup repair (sizing and buffering) at a 20 ps margin, which the ``tx*_tready`` paths need once the balance has moved the tree; the repair judges the nets that it changes on placement estimates, and on the pilot its +6.3 ps at a 5 ps margin read -28.5 ps once routed (runs record ``17_clock_tree_second_attempt``). The hold margin is the 5 ps that the integration notes ask for inside the block, and 5 ps for the hold buffers' own nets, which that session estimates. The session reads the extraction before the constraints, so that the port budgets count from the register nearest the extracted mean, as at sign-off. Each phase routes only the nets whose pins changed. Where the router stops with ``DRT-1231`` on a pin of an untouched cell, the route runs again with every net on that cell cleared as well, up to six times, before the whole block is routed from its guides; so a build has one full detailed route.


Resets
------

``rst_n`` and ``csr_rst_n`` each pass their own ``rem_reset_sync`` (asserted asynchronously, released after two flops) and then reset every register of their domain synchronously, since ASAP7 has no scan flop with an asynchronous reset. Only the reset synchronizers see a raw reset, and their four flops are the only storage cells outside the scan chains. The twelve outputs that can complete a handshake (every ready, ``tx_pending``, every ``txL_tvalid`` and ``csr_ack``) are each their register gated by the synchronizer's output, for ``desc_ready`` the register AND NOT ``rst``, so that each is low from the assertion of its reset, before any clock edge and at power-up, and no transfer completes at an edge while the logic behind it is in reset. In the layout that gate is a NOR2 of the register's inverted output and the nearest net of the synchronizer's buffer tree, the one gate between the register and the pin; the core reads the register itself, whose synchronous reset is unchanged. The path from the synchronizer's flop through the gate to the pin is timed against the output budget like the register's own. The assertion's path from the raw reset pin through the synchronizer flop's asynchronous pin is not timed, since the timer does not follow asynchronous set and clear arcs by default; the integration notes give its delay. The gates come in through the second ECO (``eco/reset_gate_rtl.patch``), on the routed database of release 1.2. The minimum lengths, 16 ``clk`` cycles and 4 ``csr_clk`` cycles, cover the two synchronizer flops, the gate latch and one reset edge with margin, and for ``csr_rst_n`` the core side of the handshake seeing the request fall.

Modes and scan
--------------

In ``func`` mode ``test_mode`` and ``scan_en`` are held low by case analysis. In ``shift`` both are high, both clocks run at 10 ns and every clock gate is open through its test enable, driven by ``test_mode``. The core domain has 16 chains and the register-port domain one, so no chain mixes clocks and no lockup latch is needed. Flops are swapped for scan flops after the floorplan and chains are stitched by location after placement. Once the tree is built, each chain keeps its flops and ports and is regrouped so that the flops of one clock leaf follow each other (``flow/scan_reorder.tcl``), which halves the hops between leaves that need hold cells in shift. No chain ends on the first stage of a synchronizer.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, long east-west, sized for 48% starting utilization. Utilization is counted as the standard-cell area after the scan flop swap plus the macro area, over the core area. The figures below are those of the placement record for commit ec7f093 (runs/).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard cells after scan swap
     - floorplan stage
     - 7,445 um2
   * - macros
     - 16 x 16.72 x 84.0 + 2 x 16.72 x 21.6
     - 23,194 um2
   * - core area
     - (7,445 + 23,194) / 0.48
     - 63,827 um2
   * - core height
     - sqrt(63,827 / 1.6), rounded up to 2.16 um so the macro pins sit on M4 tracks
     - 198.72 um
   * - core width
     - 63,827 / 198.72
     - 321.19 um
   * - corridor
     - 198.72 - 2 x 84.0, less the row halos
     - 30.7 um
   * - macro field
     - four slabs of two 16.72 um columns and a 20 um channel, with small gaps
     - about 225 um
   * - west region
     - what is left west of the field after a 25 um east strip
     - 70.4 um

The die adds a 2.16 um margin on every side, 325.5 x 203.0 um. The aspect ratio is 1.617 rather than 1.6 because the height is rounded to the macro pin grid.

The 16 grid macros stand upright in eight columns, one row flush with the north core edge and one with the south edge. Each layer has a slab of two columns, lane 0 westmost. The west column of a slab is mirrored (MY) so that both columns have their pins on the 20 um channel between them. The two macros of one grid half sit side by side in one row, half 0 in the north row and half 1 in the south row, so a half's read multiplexer and its row register are local to that row. The channels carry soft placement blockages, so they stay free for the pin escapes.

The west region holds the input registers next to their pins, the pilot staging, the four staging lanes and the front end. The descriptor and bitmap tables stand in the north-west corner beside the descriptor pins. Each grid's write transport and row registers sit where its channel meets the corridor. The read sequencer and the output registers sit along the corridor and in the east strip next to their pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``sym*``, ``pil_*``
   * - east
     - ``tx*``
   * - north
     - ``desc_*``
   * - south
     - ``csr_*``, ``scan_*``, ``test_mode``, ``clk``, ``rst_n``

Power grid
----------

The grid uses the M1 and M2 rails of the rows, M5 straps over the cells and over every macro (at least two on each macro's M4 supply pins), M6 horizontal and M7 vertical straps. The statement of work caps the straps at 30% of the tracks on M6 and on M7, because the buses need the rest. We keep them near 16% over the macro field and widen M7 to about 28% over the west region, where most cells sit. A track counts as taken where a minimum-width wire on it would break the layer's spacing to a strap. Beside a 0.544 um strap the kit's spacing table asks 0.072 um, so a track centre must lie 0.088 um or more from the strap's edge, and each M7 strap takes 11 tracks. M6 keeps one pitch over the whole core, because pdngen cannot narrow a horizontal strap set to part of one grid, and the drop below shows that the west region holds its limit without a wider M6. The M6 and M7 vias use a cut pitch that keeps the deck's via spacing.

.. list-table:: Strap share of the routed design by the spacing table (``make strap-share``, eco2 of runs record ``28_eco2_reset_gate``)
   :header-rows: 1

   * - layer
     - west region
     - macro field
   * - M6
     - 15.5%
     - 15.5%
   * - M7
     - 28.2%
     - 16.2%

Each rail is fed on its M7 straps on a 50 um grid, VDD offset by 25 um from VSS, and along every core edge at the same pitch. That gives 48 feed points on VDD and 40 on VSS, and no point of the core is more than 35.8 um from a feed of either rail. ``make power-sources`` reads the straps from the routed database and writes the points to ``signoff/rem.sources.toml``, which the sign-off configuration includes as ``[power] sources``. The generator stops without writing when a rail has no M7 strap or a feed target has no strap of its rail within 25 um, and ``make power-sources-fault`` shows both cases. The file must be made again and committed after any change of the grid or the outline. ``flow/pdn.tcl`` writes the same points into the build folder for the estimate on the placed design (``make ir``).

The sign-off ir check runs at these feed points at SS (0.63 V, 100 C), the corner of the targets. It takes the activity of the ``test=workload`` run on the final netlist with extracted parasitics and gives each macro its Liberty power plus the 1.8 mW or 0.9 mW of the statement of work. The figures below are those of eco2 in runs record ``28_eco2_reset_gate``, the handed-off database, after the leakage recovery (90.59 mW), and the west region's worst point is read from the check's per-node voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The west region runs from the core's west edge to the westmost grid macro (x below 72.16 um).

.. list-table:: Static drop at SS, 0.63 V, limit 3%
   :header-rows: 1

   * - rail
     - worst
     - where
     - west region
   * - VDD
     - 16.5 mV (2.61%)
     - clock buffer ``clkbuf_0__42571_`` in the macro field (199.5, 92.6)
     - 12.6 mV (1.99%) at the bitmap table macro
   * - VSS
     - 19.6 mV (3.12%)
     - grid macro ``u_grid1.u_sram1`` in the macro field (174.7, 158.8)
     - 18.6 mV (2.95%) at the descriptor table macro

So VSS misses the limit at SS by 0.12 points, in the macro field, and the west region holds it with 0.05 points to spare. Release 1.2 gave 3.14% and 2.98% at SS (2.70% and 2.43% at TT, where the sign-off check analysed it until record 26). The leakage recovery lowers the current of the standard cells only, and the macros draw most of it. On the placed design the flow's own estimate (``make ir``) gave 2.49% on VSS at SS as built, 2.78% with the M7 straps over the field widened to 0.864 um, and 1.06% with feed points at a 25 um pitch. The drop stays open in ``signoff/pending``: the grid needs denser feed points over the macro field, which is the chip's bump plan.

Timing budget
-------------

At SS (0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, a register-to-register stage has about 870 ps for clock-to-output, logic and setup. A macro read takes about 300 ps of that (clock-to-output with the 10% derate and a two-way multiplexer), so each half's two macros sit side by side in one row and their outputs pass a two-way multiplexer into a row register next to the row, before the half select. On the write side every macro pin is driven straight from a register in the grid, one transport stage after the lane's grid write register. A read therefore returns its word four cycles after it is issued. The read sequencer reads ahead into an output register and two spare registers, so an output sends one word per cycle except for up to three empty cycles after the start and after each stall. A port path has the period less its budget and the uncertainty, for example 943 - 380 - 28 = 535 ps from a layer input pin to its port register, and every port is driven or captured by a register with at most one gate in between.

The two recurrences that cannot be pipelined are kept short. The staging read pointer adds a registered count to itself, and the output stage selects between holding and advancing on ``txL_tready``.

Descriptor drop register (ECO of release 1.2)
---------------------------------------------

Release 1.2 adds the read-only register ``DESC_DROP`` and the new ``ID`` value of the interface specification, as a functional ECO on the routed database of the base. The base's RTL, bench, model and flow stay as they are, so that ``make`` rebuilds the base database, and the change of RTL, model and bench is the patch ``eco/desc_drop.patch``, which ``make`` applies to a copy under ``build/eco1``.

In the RTL the descriptor table keeps a record of 13 registers (cause, index and cell) and a 6-bit count of the descriptors after the current header, 19 new registers in all on the front-end gated clock, and the register port declares its configuration banks as packed arrays (below). The record loads on a drop while ``ERROR.desc`` is clear, or while its clear executes, and the register port reads it at 0x004 masked by ``ERROR.desc``, which is the ``dropped`` bit itself. So the read data of the register port (``core_rdata``), its write error (``core_err``) and the new record are the changed registers.

The ECO is a sequence of stages on the base's closed database (``5_5_close``), each rerun only when its inputs change:

.. list-table::
   :header-rows: 1

   * - stage
     - does
   * - ``eco-src``, ``eco-synth``
     - the patched copy, and its synthesis exactly as the base's (same script, settings and libraries)
   * - ``fix.v`` (``flow/eco_fix.tcl``)
     - synthesizes the correction of the read path, ``eco/desc_drop_fix.sv``, alone, with the base's LVT cells and dont-use list
   * - ``7_0_edits.tcl`` (``flow/eco_import.py``)
     - compares the two synthesized netlists by function, checks the correction, and writes the database edits
   * - ``7_1_apply_place`` (``flow/eco_apply.tcl``)
     - makes the edits with the incremental global route watching, legalizes the new cells with every base cell locked, repairs hold of the new paths and takes the wires of the changed nets out
   * - ``7_1_apply``
     - routes only the changed nets, as the base's ECO does
   * - ``5_5_close``, ``6_final``, GDS
     - the base's closing stage, fill and stream, in ``build/eco1``

Synthesis of a flat design maps the whole netlist anew for a small change, so the two netlists share register names but few gates. The import therefore works by function. Both netlists are simulated on the same biased random patterns from their common leaves (ports, macros and the registers that keep their names), and registers without a common name are paired by exact decision diagrams of their inputs and clock-gate enables. A register whose next state differs, a new register and a clock gate whose enable differs are the endpoints. Their cones are copied from the patched netlist down to nets that have the function of a base net, which is then reused, where decision diagrams or equal structure prove that function. Equal values alone are not enough, because a read of one register address is one pattern in thousands. What no longer drives anything is swept.

The read multiplexer of the register port is the exception. Synthesis maps it anew, so that its cone shares few nets with the base's, and copying it took 1,069 cells on the release 1.1 database (runs record ``21_eco_import_trials``). The 33 changed registers of the read path (``core_rdata`` and ``core_err``) therefore take a correction written by hand, as for a manual ECO: ``eco/desc_drop_fix.sv`` keeps the base's next state and changes it only where the patched RTL reads otherwise, on a read of ``DESC_DROP``, in the two bits of ``ID`` that change, and on an access to 0x004, which is no longer an error. It decodes from the base's registered hits in the priority of the patched multiplexer, so it is exact in every state, reachable or not. ``eco/desc_drop_fix.map`` joins its ports to the registers by name: a register's ``QN`` net, or its base data net ahead of its hold cells, which the correction's output then replaces. The import gives the correction the values of the base and patched netlists and fails unless it yields the patched next state of every register that it drives on every pattern, and unless some pattern reaches a changed load. Sign-off's ``equiv`` then proves the result against the patched netlist. The rest, the record and its count, comes from the patched netlist's cones as above.

The record loads in the cycle in which a drop is decided, with the hold taken from the state that ``ERROR.desc`` will have when the drop reaches it one cycle later, a clear decoded for that cycle included, so the record and the bit never disagree. The new registers become scan flops and go into the nearest core-clock scan chain, in order of x, and they and their clock gate hang on the leaf of the front-end subtree that lies nearest to them. The gate is an ICGx4, as the tree's root gates, since it drives its 13 registers without a tree of its own (an ICGx1 gave them 99.9 ps of clock slew at TT, runs record ``23_eco_desc_drop``). Hold is repaired before the route of the new nets at an 8 ps margin on estimates; the repair covers every endpoint under that margin, those of the base included (a 12 ps margin placed 190 hold cells, runs record ``23_eco_desc_drop``). The closing stage of the ECO is the base's: it balances nothing; it reads the misses on the routed block's extraction, puts delay cells in front of the hold misses, swaps threshold voltages on setup paths under its 2 ps aim and sizes or buffers only under zero, and routes only the changed nets (runs record ``24_release_1_2``).

Synthesis keeps the configuration banks (``cfg0`` to ``cfg2``) of the base as memories and names their words by how it merges the read ports, which any change of the design can turn, while sign-off pairs registers by name, with the synthesized netlist and with its own elaboration of the RTL. In the base each bank register is two words of 16 banks, ``cfg0[0]`` and ``cfg0[1]`` for banks 0 to 15 and 16 to 31, each bank's field bits packed low to high (19, 22 and 24 bits for ``CFG0`` to ``CFG2``), so that base register ``cfg0[0][100]`` holds bit 11 of bank 5. The patch stores the banks in vectors of exactly those names, written and read through functions that pack and unpack the field bits; an elaboration-time check ties those functions to the field masks. Synthesis and sign-off's elaboration then name every configuration register as the base does, the import pairs all 2,080 by name, and only the three ``core_rdata`` registers whose flop type synthesis changes are renamed in place. The earlier patch declared the banks as packed arrays named by bit and renamed 2,083 registers in place, which the frozen figures count as removed and added (runs records ``21_eco_import_trials`` and ``23_eco_desc_drop``); keeping the base's names with packed arrays failed ``rtl`` on 358 registers, since the configuration registers that the prefix stage and the lanes read then differ by name. With the base's names, the placed ECO on the base of runs record ``24_release_1_2`` passed ``equiv``, ``rtl`` and ``frozen`` with 203 cells added (runs record ``25_release_1_2``).

The targets of the ECO are 600 new cells at most, hold and buffers included, 2,000 rerouted nets and 60 minutes from the routed base to the ECO's GDS at 8 threads, with sign-off and every own check passing on its database. The figures of its runs are in the README and the runs records.
