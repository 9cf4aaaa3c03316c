Design review
=============

The architecture plan was reviewed against the statement of work before any design work. The reviewers had no part in the plan and worked concrete cases through it: area and pins against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below came with a failing case. The plan was fixed as shown, and each row names the test or run that covers the finding. A second reading of the plan found the cases N1 to N5, which were settled in the interface specification before the RTL was written.

Bench runs are named by their plusargs (``test=NAME``). The runs are listed in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The issue stage decided from ring occupancy before the window's counts existed. A rank-2 burst that ends with no more traffic hung, and a full-band rank-4 symbol ran at about 615 cycles per cell-symbol with a 32-value ring.
     - The front end runs ahead into a window FIFO of four entries with exact counts per layer. The only stall is at the FIFO head. Rings of 48 values per layer and six pilot beats.
     - ``test=rank``: a rank-2 burst that ends in silence is read out whole; full-band rank-4 plain and four-layer DMRS cell-symbols at full input rate, each held to 440 cycles at 8 positions
   * - R2
     - high
     - A configuration write reached the core about 25 cycles later, so it could land a cell-symbol early or late, or half applied. A bitmap rewrite outlasts a cell-symbol.
     - Two configuration banks per cell, chosen by the header. A bitmap write to an index that a held descriptor names is refused with ``csr_err``.
     - ``test=registers``: a bank switch under full traffic takes effect at the named cell-symbol, writes to the idle bank change nothing in flight, and a bitmap write to an index in use returns ``csr_err`` and leaves the table unchanged
   * - R3
     - high
     - A gated register bank with its enable low gets no edge during a synchronous reset, so an output FIFO could leave reset with a random valid.
     - Every clock gate opens while its reset is asserted. Input readies are registered on the free clock. Minimum reset lengths cover the synchronizer, the gate latch and the handshake clear.
     - ``test=reset_core`` and ``test=reset_both`` at the minimum lengths; the sign-off gatesim check, every run on the synthesized and the final netlist from three random starts and from all ones; ``make four-state``, the Icarus run in which every clock gate passes edges during ``rst_n`` and no control output is unknown after both resets at their minimum lengths (runs record of the first full pass)
   * - R4
     - medium
     - The grid macros hung on the lane gates, so the last cell-symbol before idle could not be read. A bitmap write while idle never got a cycle.
     - Each layer's macros are on a gate that is open while that lane writes or that layer reads. The front-end gate opens while a bitmap access waits.
     - ``test=rank`` (the write side idles for 1,500 cycles before the last two cell-symbols are streamed out whole) and ``test=idle`` (a bitmap write after 2,500 idle cycles completes)
   * - R5
     - medium
     - The output figure was held to 440 cycles flat, which 4 positions per cycle can never meet.
     - Both throughput figures are scaled by ``positions / 8`` in the limits.
     - the goals ``symbol_in_cycles_at_8_positions`` and ``symbol_out_cycles_at_8_positions`` of the sign-off run
   * - R6
     - medium
     - The streams carried no cell-symbol boundary, so one bad descriptor shifted every later cell-symbol of a layer until reset, silently.
     - ``last`` markers and padding beats, confinement of short and long streams, descriptor checks with sticky error bits, restart at a boundary after ``rst_n``.
     - ``test=errors``: short, long and padding-beat stream faults and every descriptor fault, each followed by a correct cell-symbol, with the grid and ``ERROR`` checked; ``test=reset_core``: restart after ``rst_n`` alone
   * - R7
     - medium
     - At 4 positions the 819th window has no partner, so word 409 was written with the next cell-symbol's data or never.
     - The last window is flagged at issue and a lone last window is written with its upper half zero. A half is complete when word 409 is written.
     - every bench run at 4 positions, the built value, and ``make bench-other-positions`` at 8
   * - R8
     - medium
     - No VSS feed lay within 50 um of the west or south edge, and a mesh estimate gave 5.6% drop with the west region at 2 W/mm2.
     - Both rails are fed along every core edge at the 50 um pitch, and the M7 straps widen to about 28% of the tracks over the west region, counted by the kit's spacing table. M6 stays at 15.5% over the whole core, because the routed west region holds the limit without it and stays under the 2.5% at which its feed pitch would halve.
     - the static IR-drop run on the placed design (runs record of the first placement at 4 positions); the sign-off ir check at the feed points of ``make power-sources`` on the databases of the first full pass, 2.82% worst and 2.42% in the west region, both on VSS (plan, power grid section); ``make strap-share`` on the routed block (runs record of the first full pass); ``make power-sources-fault``
   * - R9
     - low
     - The scan, clock tree and repair row left out about 6,000 hold buffers.
     - Estimate raised to 54,000 cells at 8 positions; the trial synthesis sets ``POSITIONS``.
     - the trial synthesis record in runs/, with the cell counts at both sizes
   * - N1
     - high
     - A stream with no values in a cell-symbol has no beat to mark. Sending nothing shifts the next cell-symbol's values; sending a padding beat that the block does not expect does the same.
     - Every layer and pilot stream carries exactly one marker per cell-symbol, and a cell-symbol without values takes one padding beat that the block consumes and ignores.
     - ``test=directed`` case (a): a cell-symbol without pilots before one with DMRS, and layer streams of allocations with fewer than four layers; ``test=rank`` sends only padding beats on the silent layers
   * - N2
     - high
     - A two-layer allocation in a DMRS symbol left the DMRS positions of layers 2 and 3 as pilots, so they either took the next window's pilots or transmitted DMRS on unscheduled layers.
     - Data, DMRS and PTRS positions of a layer above the allocation's layer count are reserved and take no value. Mapped SSB and CSI-RS are unaffected.
     - ``test=directed`` case (b): layers 2 and 3 of a two-layer DMRS type 1 allocation read zero and take no pilot
   * - N3
     - medium
     - The order of pilots across layers within a window was not defined and changed with ``POSITIONS``, with no error bit to show a mismatch.
     - The pilot stream is ordered by ascending subcarrier, then ascending layer, independent of ``POSITIONS``.
     - ``test=directed`` case (c): four-layer DMRS type 1 pilots land by ascending subcarrier, then layer
   * - N4
     - medium
     - A start request while the previous cell-symbol was still leaving could be lost (a hang) or remembered (first beat far beyond 6 cycles).
     - ``tx_start`` and ``tx_pending`` are a handshake. ``tx_pending`` rises only when the previous cell-symbol has left all four outputs and the next is ready, and latency counts from the handshake.
     - ``test=directed`` case (d): with ``tx3_tready`` low for 100 cycles ``tx_pending`` stays low until all four outputs sent word 409, and word 0 of the next cell-symbol is valid within 6 cycles of the start
   * - N5
     - medium
     - A core reset while ``csr_req`` and ``csr_ack`` were both high cleared the acknowledge, so the held request ran again and its acknowledge was taken for the next request.
     - ``csr_ack`` stays high until ``csr_req`` is seen low, through a core reset. A new request is taken only after ``csr_req`` was seen low.
     - ``test=registers``: a slow requester holds ``csr_req`` after ``csr_ack`` through ``rst_n`` and the request is not repeated; ``test=reset_core`` sweeps ``rst_n`` over every cycle of a write

Clock tree of release 1.1
-------------------------

The clock tree of release 1.1 (trunk, bank of root gates, subtrees, balance again after routing) changed the architecture, so the plan's clock sections were reviewed again in the same way, with only the statement of work and the plan as input. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - A layer or pilot source that holds its valid while the staging is full keeps ``u_gate_front`` and ``u_gate_lane0`` to ``3`` open, so about 38% of the sinks could run in idle against a 15% power limit.
     - None in the tree: the gate conditions are RTL, frozen at release 1.0. Idle is measured as the statement of work defines it (no descriptors, sequencer quiet), and the plan now lists the idle figure among the tree's targets.
     - ``make idle-power`` on every release build
   * - T2
     - high
     - Long subtree nets that extract 35 to 45% below the estimate make the far input registers arrive early after routing, out of their 47 ps window, and the rebalance can only speed groups up.
     - The tree is built without the non-default rule, which was most of the gap (0.125 against 0.172 fF/um). Single long nets still differ, so the groups and leaves are balanced again on the routed block by chains, which can move early groups too.
     - ``flow/clock_nets.tcl`` on the routed 1.0 block and on the routed pilot (runs record ``16_clock_tree_pilot``); sign-off's port window
   * - T3
     - medium
     - With an 80 ps offset at SS the macros are about 40 ps early at FF, and with 5% OCV on the uncommon paths their 50 ps hold misses by 15 to 20 ps on many write pins.
     - Kept: hold repair buffers the macro inputs that miss, and those buffers count against the hold-cell target.
     - hold-cell count in ``make clock-report``; sign-off hold at FF
   * - T4
     - medium
     - The input registers' 18 ps aim is less than the 5% OCV on their own clock path, so hold misses at the input pins whatever the aim.
     - Kept: the pin hold cells are counted in the hold-cell target, and the aim keeps the port window.
     - hold-cell count; sign-off port window and hold
   * - T5
     - medium
     - The slab 3 macro feeder is a single net of about 180 um below the bank, with a slow far end and its own extraction error.
     - Kept single at first; the pilot's 180 um feeder had 371.8 ps of slew at its far end. A feeder longer than 90 um now gets a repeater halfway.
     - runs record ``16_clock_tree_pilot``; slew in sign-off; macro offsets in ``make clock-report``
   * - T6
     - medium
     - The root gates are clocked about 330 ps before their registers, which takes that time from every enable path into them; an enable straight from a port with 425 ps of external delay would not fit.
     - No root-gate enable starts at a port (no path from any input to a root gate's enable). The register-to-enable paths are listed with the worst paths after each stage.
     - worst-path lists of the pilot and release
   * - T7
     - medium
     - The balance aims at the mean of SS and scaled FF but the tree was judged at SS only, so a wire-heavy group can be off at SS by half its wire delay.
     - The plan's targets give both corners.
     - ``make clock-report`` at SS and FF
   * - T8
     - medium
     - The two table macros seemed to have no branch of their own and would sit in register clusters at offset 0.
     - The macro-branch rule covers every pair within 40 um on one gate's output, the tables included; the plan says so.
     - ``flow/cts.tcl`` log (``clkbuf_macro_0`` drives both tables)
   * - T9
     - medium
     - A group under 16 sinks later than the target is never corrected, since the balance only adds delay.
     - Kept: a small group later than the target stays late. The target is taken again on the routed block, and the clock report lists every group.
     - ``make clock-report`` on the release build
   * - T10
     - medium
     - A functional-mode hold repair never sees the shift paths between scan flops.
     - The flow constraints leave ``scan_en`` and ``test_mode`` free, so both repairs cover the shift paths; the plan says so.
     - sign-off hold in ``shift``
   * - T11
     - low
     - The trunk is about 100 um (die edge to the corridor's centre line), not 85.
     - Corrected.
     - 
   * - T12
     - low
     - The budget examples leave out the input registers' early aim and the OCV on a 450 ps tree.
     - Not restated: sign-off times every path with both.
     - sign-off

Descriptor drop register and its ECO
------------------------------------

The change of release 1.2 (``DESC_DROP``, the new ``ID`` and the rule for an ``ERROR`` event that meets its clear) and the ECO plan that brings it into the routed base were reviewed against the statement of work, from the interface specification and the plan alone. The reviewer worked each case by hand (for example the specification's example, 0x301B, and 0x7007 and 0x7019 where several causes apply). Rows without a fix in the third column are open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The descriptor rules said both that a header always opens a new cell-symbol and that the ``count`` descriptors after a header belong to it whatever their type bit. A header for cell 5 among the ``count`` descriptors of cell 3 had two readings.
     - The specification states the count rule, which the RTL has had since release 1.0: such a header is dropped as an allocation (cause 2) and opens nothing. A source that sends a short count stays one cell-symbol out of step until ``rst_n``; the rule is not changed in an ECO.
     - ``test=desc_drop`` (a header word at index 1 of cell 1, cause 2)
   * - E2
     - high
     - If the record loaded one cycle before or after ``ERROR.desc`` sets, a drop beside a clear could leave an older drop in ``DESC_DROP`` (0x301B where 0x3039 is due).
     - The record loads in the cycle in which the drop is decided, with the hold taken from the state that ``ERROR.desc`` will have when the drop reaches it one cycle later, including a clear decoded for that cycle. The front-end gate is open whenever a descriptor is checked.
     - ``test=desc_drop``, the meet sweeps with and without a held drop
   * - E3
     - medium
     - The specification gives neither the core cycle in which a register write takes effect nor the cycle in which a drop sets ``ERROR.desc``, so the same-cycle case of the meet rule cannot be pinned from the ports.
     - 
     - ``test=desc_drop`` pins every offset around the turn (it turns between the descriptor's handshake 44 and 45 cycles after the reference edge) but not the one cycle itself
   * - E4
     - medium
     - Section Collisions still said that a register access and a descriptor meet only through the bitmap rule.
     - It now names the meetings on ``ERROR.desc`` and ``DESC_DROP``, and a read in the cycle of a drop returns one whole state, before or after.
     - ``test=desc_drop``: every read of 0x004 in every run must be a state of the model
   * - E5
     - low
     - "Clears the whole register" could be read as all of ``ERROR``.
     - The clear names ``ERROR.desc`` and the fields of ``DESC_DROP``.
     - ``test=desc_drop``
   * - E6
     - low
     - "Every register resets to zero" contradicted ``ID``, ``PARAM`` and the bitmap table, and the reset table left out ``DESC_DROP``.
     - Both corrected.
     - ``test=desc_drop`` (reset), ``test=registers``
   * - E7
     - low
     - A write to 0x004 returned ``csr_err`` in release 1.1 and returns none in 1.2, which was not written down.
     - Written, with the advice to read ``ID`` first.
     - ``test=registers`` (writes to 0x004 and 0x005 to 0x007)
   * - E8
     - high
     - The netlists are compared as synthesized, but the edits go into the closed database, whose synthesis buffers are gone and whose nets are split by hold and repair buffers.
     - Each reused net is found through its driver's name in the database, past removed buffers, and a single-load buffer chain in front of a changed register stays in front of it. Sign-off's equivalence check proves the edited database against the patched netlist.
     - ``equiv`` (passed on the edited release 1.1 database, runs record ``21_eco_import_trials``)
   * - E9
     - high
     - Rerunning the base's closing stage could rebalance the tree and resize base cells anywhere.
     - The closing stage balances nothing: it times, repairs what misses with new buffers, resizes and threshold-voltage swaps, and routes only changed nets. Those changes are the ECO's and are counted.
     - ``frozen`` (placement, clock tree), ``cells_resized``
   * - E10
     - high
     - After six tries with ``DRT-1231`` the route of changed nets falls back to a route of the whole block, which in the ECO would give every net new wires.
     - The base's route of changed nets stays as it is, since the base flow does not change; the ECO stops before its final stage where any of its routes fell back to the whole block.
     - ``nets_rerouted``; the ECO's ``6_final`` stage
   * - E11
     - high
     - The patched netlist has plain flops, the new hops need hold in shift, and the new clock gate needs its test enable.
     - The new registers are made scan flops and go into the nearest core-clock chain, the new gate takes the test enable of the nearest base gate, and the closing stage repairs hold in both modes. The shift simulation traces the chains in the database, so nothing lists them.
     - ``make eco-scan-shift``, sign-off ``slack`` in ``shift``
   * - E12
     - medium
     - The new gate hangs on a leaf that already arrives at the target, so its 19 registers arrive later by the gate's delay.
     - 
     - ``make eco-clock-report``: they arrive at up to 520.6 ps at SS, 41.0 ps after the base's latest register (runs record ``25_release_1_2``; 517.4 ps in record ``24_release_1_2``); hold and setup pass at sign-off
   * - E13
     - medium
     - Synthesis of the patched RTL names the words of ``cfg1`` and ``cfg2`` anew, so 1,472 base registers would change name.
     - Confirmed on the release 1.1 trial: the words are named by how synthesis merges the banks' read ports, which any change turns, and sign-off's own elaboration named ``cfg0`` differently again. Packed arrays, named by bit, made ``rtl`` pass with 2,080 registers renamed in place, which the frozen figures count as removed and added. The patch now stores the banks in vectors named as the base's words (two of 16 banks per register, field bits packed), so every configuration register keeps its name and only three registers are renamed (runs record ``25_release_1_2``).
     - ``rtl``, ``frozen``
   * - E14
     - medium
     - The plan had no budget, and the read multiplexer's cone would be copied whole.
     - The targets are 600 new cells and 2,000 rerouted nets. The trial copied 1,069 cells: the read multiplexer of the patched netlist shares few nets with the base's. The read path now takes a correction written by hand (``eco/desc_drop_fix.sv``), which the import checks against the patched netlist; on the release 1.1 trial the import then created 184 cells, 78 of them the correction, and ``equiv`` and ``rtl`` passed.
     - ``cells_added``, ``nets_rerouted``, ``equiv``
   * - E15
     - medium
     - Only hold was repaired, on placement estimates, before the route.
     - The closing stage times the routed block on its own extraction and repairs, for up to three rounds: setup by threshold-voltage swaps, and by sizing and buffering only under zero; hold by delay cells in front of each endpoint under its aim, chosen from the misses read on the extraction, since ``repair_timing`` times on placement estimates and inserted nothing for a miss that the wires made (runs record ``24_release_1_2``).
     - sign-off ``slack``
   * - E16
     - low
     - The new 6-bit count repeats the table's count of descriptors left.
     - 
     - ``equiv``
   * - E17
     - low
     - Stale edits after a base rebuild, and random patterns without a fixed seed.
     - The edits' stage takes the closed base database among its inputs, and every pattern is seeded by its leaf's structural identity.
     - two builds of the ECO from one base give the same edits
