Caminha-REM interface specification
===================================

Caminha-REM builds the frequency-domain grid of one cell-symbol per layer and streams it to the transforms. Allocation descriptors say which resource blocks (RB) carry data, the configuration registers say where the reference signals sit, and the block places the modulated symbols of four layers and the pilot values into the grid. This document gives everything that is seen at the ports and registers. The structure behind it is in the design plan.

A cell-symbol has 273 RBs of 12 subcarriers, 3,276 subcarriers in all. Subcarrier ``k`` lies in RB ``k / 12`` at position ``k % 12`` within the RB. Each subcarrier of each layer carries one value of 16 bits: I in bits [7:0] and Q in bits [15:8], both two's complement. The block does not interpret the values.

Grid words
----------

The grid of one layer is 410 words of 128 bits. Word ``w`` holds subcarriers ``8w`` to ``8w+7``, subcarrier ``8w+p`` in bits ``[16p+15:16p]``. Word 409 holds subcarriers 3,272 to 3,275 in its lower half and zero in its upper half. Every word is written once per cell-symbol, so a position that carries nothing reads as zero.

The block works on windows of ``POSITIONS`` subcarriers (4 as built, 8 allowed). At 8 a window is one word. At 4 a word holds two windows, the even one in bits [63:0]. Nothing at the ports depends on ``POSITIONS`` except the throughput.

Ports
-----

Every port is driven by a register or captured by one, with at most one gate between the pin and the register. All ports except ``csr_*`` belong to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserted asynchronously
   * - ``desc_data``
     - in
     - 64
     - north
     - descriptor
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - north
     - descriptor handshake
   * - ``symL_data`` (L = 0 to 3)
     - in
     - 128
     - west
     - eight values of layer L
   * - ``symL_valid``, ``symL_last``, ``symL_ready``
     - in, in, out
     - 1 each
     - west
     - layer stream handshake and cell-symbol marker
   * - ``pil_data``
     - in
     - 256
     - west
     - sixteen pilot values
   * - ``pil_valid``, ``pil_last``, ``pil_ready``
     - in, in, out
     - 1 each
     - west
     - pilot stream handshake and cell-symbol marker
   * - ``txL_tdata`` (L = 0 to 3)
     - out
     - 128
     - east
     - one grid word of layer L
   * - ``txL_tvalid``, ``txL_tready``, ``txL_tlast``
     - out, in, out
     - 1 each
     - east
     - AXI4-Stream handshake, last word of the cell-symbol
   * - ``txL_tuser``
     - out
     - 8
     - east
     - cell in [7:4] and symbol in [3:0] on the first word, zero on the others
   * - ``tx_start``
     - in
     - 1
     - east
     - transform start request
   * - ``tx_pending``
     - out
     - 1
     - east
     - a finished cell-symbol is ready to stream
   * - ``csr_clk``
     - in
     - 1
     - south
     - register port clock, 125 MHz, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - south
     - register port reset, active low, asserted asynchronously
   * - ``csr_req``, ``csr_we``
     - in
     - 1, 1
     - south
     - request and write enable
   * - ``csr_addr``
     - in
     - 12
     - south
     - register word address
   * - ``csr_wdata``
     - in
     - 32
     - south
     - write data
   * - ``csr_ack``, ``csr_err``
     - out
     - 1, 1
     - south
     - acknowledge and error response
   * - ``csr_rdata``
     - out
     - 32
     - south
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - south
     - scan chains, 16 on ``clk`` and chain 16 on ``csr_clk``

The input streams are valid/ready: a beat moves in a cycle in which valid and ready are both high. ``desc_ready``, ``symL_ready`` and ``pil_ready`` are registers. A source must hold data and valid until the beat moves.

Descriptors
-----------

Each cell-symbol is described by one header descriptor followed by ``count`` allocation descriptors, sorted by first RB and not overlapping. Bit 63 tells them apart. Reserved bits are ignored.

Header (bit 63 = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``cell``
     - cell, 0 to 15
   * - [7:4]
     - ``symbol``
     - symbol in the slot, 0 to 13 (passed to ``tuser`` only)
   * - [13:8]
     - ``count``
     - allocation descriptors that follow, 0 to 63
   * - [16]
     - ``bank``
     - configuration bank of ``cell`` used by this cell-symbol
   * - [20]
     - ``dmrs``
     - the symbol carries DMRS
   * - [21]
     - ``ptrs``
     - the symbol carries PTRS
   * - [22]
     - ``csirs``
     - the symbol carries CSI-RS
   * - [23]
     - ``ssb``
     - the symbol carries SSB

Allocation (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [8:0]
     - ``first_rb``
     - first RB of the allocation
   * - [24:16]
     - ``last_rb``
     - last RB of the allocation
   * - [33:32]
     - ``layers``
     - number of layers minus one
   * - [37:36]
     - ``nodata``
     - DMRS CDM groups without data: 2 means groups 0 and 1, 3 means groups 0 to 2, 0 and 1 mean group 0
   * - [40]
     - ``ptrs_en``
     - the allocation carries PTRS
   * - [48:44]
     - ``bitmap``
     - rate-matching bitmap index, 0 to 24
   * - [49]
     - ``bitmap_en``
     - the bitmap applies

The block checks each allocation against the ones accepted before it in the same cell-symbol. An allocation fails when bit 63 is set, when ``first_rb > last_rb``, when ``last_rb > 272``, when ``first_rb`` is not above the ``last_rb`` of the previous accepted allocation, or when ``bitmap_en`` is set with ``bitmap > 24``. A failing allocation is dropped and sets ``ERROR.desc``. Its RBs stay empty unless another allocation covers them. A descriptor with bit 63 clear where a header is expected is dropped and also sets ``ERROR.desc``. A header opens a new cell-symbol, and the ``count`` descriptors that follow it belong to that cell-symbol whatever their type bit, so a descriptor with bit 63 set among them is dropped as an allocation and opens nothing.

The block holds two cell-symbols of descriptors. ``desc_ready`` is low while both are held, and the port takes at most one descriptor every two cycles, so a full cell-symbol of 64 descriptors loads in about 130 cycles. A cell-symbol's descriptors are released once the expander has read its last allocation and bitmap word, which is a few windows before its last window is coded.

Position codes
--------------

For every subcarrier ``k`` and layer ``l`` of a cell-symbol the block chooses one of four codes. Data takes the next value of layer stream ``l``. Pilot takes the next value of the pilot stream. Reserved and empty write zero.

The rules use the header flags, the configuration bank that the header names (see the register table) and the allocation ``A`` whose RBs contain ``rb = k / 12``, if one was accepted. Let ``s = k % 12``. The first rule that applies decides.

1. SSB: ``ssb`` is set and ``ssb_first_rb <= rb <= ssb_first_rb + 19``. Pilot if bit ``l`` of ``ssb_layers`` is set, else reserved inside ``A`` and empty outside.
2. NZP CSI-RS: ``csirs`` is set, ``csi_first_rb <= rb <= csi_last_rb`` and bit ``s`` of ``nzp_mask`` is set. Pilot if bit ``l`` of ``nzp_layers`` is set, else reserved inside ``A`` and empty outside.
3. Outside every allocation: empty.
4. Unused layer: ``l > A.layers``. Reserved, so an unused layer never takes a value from any stream here.
5. ZP CSI-RS: ``csirs`` is set, ``csi_first_rb <= rb <= csi_last_rb`` and bit ``s`` of ``zp_mask`` is set. Reserved.
6. Rate matching: ``A.bitmap_en`` is set and bit ``rb`` of bitmap ``A.bitmap`` is set. Reserved.
7. DMRS: ``dmrs`` is set. The CDM group of the subcarrier is ``g = s % 2`` for DMRS type 1 and ``g = (s % 6) / 2`` for type 2. Layers 0 and 1 use group 0, layers 2 and 3 group 1. Pilot if ``g`` is the layer's own group, reserved if ``g`` is among the groups without data, else data.
8. PTRS: ``ptrs`` and ``A.ptrs_en`` are set, ``(rb - A.first_rb) % K == 0`` with ``K`` of 2 or 4 as configured, and ``s == ptrs_offset``. Pilot on layer 0, reserved on layers 1 to 3.
9. Otherwise data.

Rule 7 decides every position of a DMRS symbol, so rule 8 only applies in symbols without DMRS.

A grid word (eight subcarriers, all four layers) takes at most 16 pilots. The configuration must keep to this. Where it does not, the pilot positions of the word after the sixteenth, in stream order, become reserved and set ``ERROR.pilot_overflow``.

Example: a two-layer allocation over RBs 0 to 272 in a DMRS type 1 symbol with ``nodata`` 2. On even subcarriers layers 0 and 1 are pilot, on odd subcarriers reserved. Layers 2 and 3 are reserved everywhere. The layer streams carry nothing, so each sends one padding beat, and the pilot stream carries 3,276 values.

Layer and pilot streams
-----------------------

Layer stream ``l`` carries the values of the data positions of layer ``l``, in ascending subcarrier order. Value ``i`` of a beat is in bits ``[16i+15:16i]``. Each cell-symbol starts on a fresh beat and its last beat has ``symL_last`` set. Values above the cell-symbol's count in its last beat are ignored. A cell-symbol with no data positions on a layer still takes exactly one beat with ``symL_last`` set, whose values are ignored.

The pilot stream carries the values of all pilot positions of the cell-symbol in ascending subcarrier order and, within one subcarrier, in ascending layer order. Value ``i`` of a beat is in bits ``[16i+15:16i]``. The order does not depend on ``POSITIONS``. The framing rules are those of the layer streams, with sixteen values per beat, so a cell-symbol without pilots takes one padding beat.

Cell-symbols are taken from the streams in the order of their header descriptors. For each stream and cell-symbol the block expects ``n`` values, counted from the codes, and so ``max(1, ceil(n / 8))`` beats (16 for the pilot stream) with the marker on the last. The block takes beats up to and including the first beat with the marker. When the marker comes early, the values that are missing are written as zero. When the marker does not come on the expected beat, the beats after it are dropped up to and including the beat with the marker. Both cases set the stream's error bit (``ERROR.sym`` bit ``l`` or ``ERROR.pil``). The next cell-symbol starts with the beat after the marker in both cases, so a bad cell-symbol never shifts the next one.

The block may take beats of the next cell-symbol before the current one is complete. It stages up to six beats of each stream, so with no descriptors held a stream can still deliver six beats ahead. With nothing staged, a layer or pilot stream that holds valid high has six beats taken, one in each of the six cycles after the cycle in which valid rises.

The surplus beats of a long stream are dropped at one per cycle, starting in the cycle after the last window of the cell-symbol has taken its values, whether or not beats or descriptors of later cell-symbols have arrived. This holds when nothing else happens in the block, so ``n`` staged surplus beats are gone ``n`` cycles after that window and the next beats find an empty staging. A long stream therefore costs no time once its marker beat has been taken and its cell-symbol has finished. The cell-symbols after it are written and started in exactly the cycles in which they would be after a correct stream. For example, when the padding beats of an empty cell-symbol are staged behind a long stream and its descriptors follow later, it starts the same number of cycles after its header as it does behind a correct stream.

Transform outputs
-----------------

Each finished cell-symbol is streamed on the four outputs at once. Output ``L`` sends the 410 grid words of layer ``L`` in ascending order. ``txL_tuser`` carries ``{cell, symbol}`` from the header on word 0 and zero on the others, and ``txL_tlast`` is set on word 409. Each output has its own ``txL_tready``, so the outputs can drift apart within one cell-symbol. An output sends one word per cycle while its ``txL_tready`` stays high, except that after the start and after each stall (cycles with ``txL_tready`` low) it can leave up to three cycles without a word before it sends one word per cycle again. The block reads the grid ahead speculatively into an output register and two spare registers, and reads a word again when it finds no room.

``tx_start`` and ``tx_pending`` form a handshake. ``tx_pending`` is high while a finished cell-symbol waits, the previous cell-symbol has sent word 409 on all four outputs, and the block is ready to send. Once high, ``tx_pending`` stays high until the start. A cell-symbol starts in a cycle in which ``tx_start`` and ``tx_pending`` are both high, and ``tx_pending`` is low in the next cycle. The transform holds ``tx_start`` until it sees the start. ``tx_start`` while ``tx_pending`` is low waits and has no other effect. Word 0 is valid on every output at most 6 cycles after the start cycle. Outside a started cell-symbol every ``txL_tvalid`` is low. Cell-symbols are streamed in the order in which they were written.

A cell-symbol is written into one of two grid halves, and the other half can be streamed at the same time. A half is released when word 409 has been sent on all four outputs. With both halves full, the write side stops and back-pressure reaches the input streams.

Register port
-------------

The register port is a four-phase handshake on ``csr_clk``. The requester sets ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, and holds them until ``csr_ack`` is high. ``csr_ack`` rises with ``csr_rdata`` and ``csr_err`` valid, and stays high until ``csr_req`` is seen low, even through a core reset. The requester then drops ``csr_req``, ``csr_ack`` falls, and the next request may be raised once ``csr_ack`` is seen low. A request is executed and acknowledged exactly once. A request is acknowledged about 5 ``csr_clk`` cycles after ``csr_req`` rises, and the four-phase exchange takes about 8, more while the core is in reset or a table access waits for a free cycle.

``csr_err`` is set for an address that is not in the table below and for a refused bitmap write. A refused or unmapped write changes nothing, and an unmapped read returns zero. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x52454D02
   * - 0x001
     - ``PARAM``
     - read
     - [3:0] ``POSITIONS``
   * - 0x002
     - ``STATUS``
     - read
     - [1:0] cell-symbols whose header has been taken and whose descriptors are not yet released, [3:2] finished grid halves not yet started, [4] ``tx_pending``, [5] a cell-symbol is streaming
   * - 0x003
     - ``ERROR``
     - read, write one to clear
     - [3:0] ``sym``, [4] ``pil``, [5] ``desc``, [6] ``pilot_overflow``
   * - 0x004
     - ``DESC_DROP``
     - read
     - [0] ``dropped``, [3:1] ``cause``, [9:4] ``index``, [15:12] ``cell``
   * - 0x100 + 8c + 4b + 0
     - ``CFG0`` of cell c, bank b
     - read, write
     - [0] ``dmrs_type`` (0 type 1, 1 type 2), [4] ``ptrs_k4`` (0 K = 2, 1 K = 4), [11:8] ``ptrs_offset``, [24:16] ``ssb_first_rb``, [31:28] ``ssb_layers``
   * - 0x100 + 8c + 4b + 1
     - ``CFG1``
     - read, write
     - [8:0] ``csi_first_rb``, [24:16] ``csi_last_rb``, [31:28] ``nzp_layers``
   * - 0x100 + 8c + 4b + 2
     - ``CFG2``
     - read, write
     - [11:0] ``nzp_mask``, [27:16] ``zp_mask``
   * - 0x400 + 2e + h
     - ``BITMAP`` entry e (0 to 127), half h
     - read, write
     - h = 0 bits [31:0], h = 1 bits [63:32] of table entry e

Fields that are not listed read as zero. ``ID`` and ``PARAM`` are constants, the bitmap table is not reset, and every other register resets to zero on ``rst_n``.

An ``ERROR`` bit is set by its event and cleared by a write with a one in its place. When the event and the clear meet in one core cycle, the bit stays set, because the new error must not be lost.

``DESC_DROP`` describes the first descriptor that was dropped after ``ERROR.desc`` was last clear. ``dropped`` is set with ``ERROR.desc`` by that drop, and the other fields are loaded with it. Later drops change nothing in the register while ``ERROR.desc`` is set. A write with a one in ``ERROR.desc`` clears ``ERROR.desc`` and every field of ``DESC_DROP``, and leaves the other ``ERROR`` bits as the write's other bits say. A drop in the core cycle of that clear is taken as the first drop after it, so ``ERROR.desc`` stays set and ``DESC_DROP`` holds that drop. ``cause`` is the lowest code that applies:

.. list-table::
   :header-rows: 1

   * - ``cause``
     - the descriptor
   * - 1
     - has bit 63 clear where a header is expected
   * - 2
     - is an allocation with bit 63 set
   * - 3
     - has ``first_rb > last_rb``
   * - 4
     - has ``last_rb > 272``
   * - 5
     - has ``first_rb`` not above the ``last_rb`` of the previous accepted allocation of its cell-symbol
   * - 6
     - has ``bitmap_en`` set with ``bitmap > 24``

``index`` is the descriptor's place among the ``count`` descriptors after its header, 0 for the first, and ``cell`` is its header's ``cell``. Both read zero for cause 1. For example, a header for cell 3 with ``count`` 4, followed by allocations of RBs 0 to 9, 5 to 20, 30 to 40 and 50 to 300, drops the second with cause 5 and the fourth with cause 4, and ``DESC_DROP`` reads 0x301B (``dropped``, cause 5, index 1, cell 3) until ``ERROR.desc`` is cleared.

Releases 1.1 and earlier read ``ID`` as 0x52454D01 and have no ``DESC_DROP``, so a read or a write of 0x004 there returns ``csr_err`` (a read returns zero). Software reads ``ID`` before it uses 0x004.

Bitmap ``i`` is held in table entries ``5i`` to ``5i+4``, and RB ``r`` is bit ``r % 64`` of entry ``5i + r / 64``. A write to half 0 only loads a holding register. A write to half 1 writes the entry with the holding register in bits [31:0]. It is refused when an accepted allocation held in the table names bitmap ``e / 5`` with ``bitmap_en`` set (a dropped allocation holds nothing), and the decision is taken in the cycle in which the table is written. A descriptor accepted before that cycle therefore refuses the write, and one accepted after it sees the new entry. Reads of the table return the entry as it is when the read is executed. The table is not cleared by either reset, so its content is undefined after power-up. The holding register is cleared by ``rst_n``, and nothing but a write to half 0 changes it.

Collisions
----------

Descriptor writes and expander reads share the descriptor table. The expander always wins, and a descriptor waits in the port register for a free cycle. A cell-symbol's descriptors are never changed while it is coded, because new descriptors go into the other half.

Bitmap table accesses from the register port wait for a cycle in which the expander does not read the table. The expander never waits for the register port.

A configuration bank is copied when its cell-symbol starts coding. A write to a bank that a held or current cell-symbol names reaches that cell-symbol or not: the order is free. Software writes the bank that no held cell-symbol names and switches to it in the next header.

Two streams that carry the same cell-symbol can arrive in any order and at any rate. A register access and a descriptor meet on one resource only through the bitmap rule above, on ``ERROR.desc`` (a drop and its clear, as in section Register port) and on ``DESC_DROP``. A read that executes in the core cycle in which a drop loads ``ERROR`` or ``DESC_DROP`` returns the register as it was either before or after the drop, every field from the same state, and the order is free.

Resets
------

Both resets are asserted asynchronously and released synchronously to their own clock. Each must be held low for its minimum length with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - descriptors held, windows in flight, staged values, both grid halves, output streams, configuration, ``ERROR``, ``DESC_DROP``, the core side of the register port
     - the register port side, a pending request, the bitmap table
   * - ``csr_rst_n``
     - 4 ``csr_clk`` cycles
     - ``csr_ack``, ``csr_rdata``, ``csr_err``, the register port side of the handshake
     - all core state, configuration, the bitmap table

From the assertion of ``rst_n``, without waiting for a ``clk`` edge, up to the third ``clk`` edge after it rises, every ready and ``tx_pending`` is low and every ``txL_tvalid`` is low, so that no transfer completes at an edge while the core is in reset. The same holds at power-up while ``rst_n`` is low. A cell-symbol that was being written or streamed is abandoned, so an output can end without ``txL_tlast``. After ``rst_n`` every source restarts at a cell-symbol boundary: the next descriptor is a header and the next beat of each stream is the first of a cell-symbol.

A register request that the core has not yet executed when ``rst_n`` is asserted waits and is executed once after ``rst_n`` ends. A request that the core executed shortly before ``rst_n`` is not run again, and its acknowledge can arrive while ``rst_n`` is still low, up to two ``csr_clk`` cycles and one ``clk`` cycle after it falls. A configuration write acknowledged then has been cleared by the reset, like every other configuration register, so software writes the configuration again after every core reset. A request that has been acknowledged keeps ``csr_ack`` high until ``csr_req`` falls.

From the assertion of ``csr_rst_n``, without waiting for a ``csr_clk`` edge, and while it is low, ``csr_ack`` is low and no request is taken. A request that was in progress is abandoned and never acknowledged. If it was a write, it may or may not have taken effect. After ``csr_rst_n``, a request that is high in the first cycle is taken as a new request.

When both resets are asserted together the block behaves as after each alone.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are low. In scan shift both are high, both clocks run at 100 MHz, and every clock gate is open. Until the chains are stitched after placement, ``scan_out`` is driven low and ``scan_in`` is not read.

Idle
----

The block is idle when it holds no descriptors, no stream offers a beat, every beat that it has taken has been used or dropped, and no cell-symbol is being written, waiting or streaming, with both clocks running. ``STATUS`` then reads zero, and ``tx_pending`` and every ``txL_tvalid`` are low. Register accesses may go on. With no source offering anything, the block is idle at most 100 cycles after the last word of its last cell-symbol has been sent on every output.

In idle the standard-cell power must be at most 15% of that at full load, the sustained workload of the testbench, both at SS (0.63 V, 100 C), the corner of the targets, with the extracted parasitics that sign-off uses for power. ``make idle-power`` measures the share. The current build misses this limit at SS; the README gives its share in the targets table and the cause under its open items. The testbench's idle run marks its quiet part with ``FIGURE idle_from_ns``, more than 100 cycles after its last cell-symbol has left, and ``FIGURE idle_to_ns`` at its end. It checks that nothing is offered and no output is valid in between, and the idle measurement counts power over that part only. The idle part holds a configuration bank write, a bitmap write and register reads.

The limit rests on the root clock gates, instances of ``rem_clock_gate`` in ``rem_top``, which are closed in idle. Each gate must also be open in every cycle in which a register behind it must change, including the cycles that complete work after its cause has gone, such as dropping surplus beats or moving the last write of a cell-symbol into its macro. Synthesis also adds gates for register banks with a common enable, most of them below the root gates. Every gate is open while its reset is asserted and in scan shift.

The gates show at the clock pins of the macros, and two rules hold there outside reset:

- An access that is at a macro's pins (``ce_in`` high) in one cycle is taken at the next ``clk`` edge, so that macro's clock must have that edge. A grid write is at the pins in the cycle after the lane issues it and is in the macro at the end of that cycle. This holds for the last write of a cell-symbol as well, when nothing else uses the layer.
- In idle the clocks of the 16 grid macros have no edge. The descriptor table and bitmap macros, which are behind ``u_gate_front``, are clocked in idle only while a register request is in progress, from ``csr_req`` rising to ``csr_ack`` falling, because a bitmap access opens that gate.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - ``u_gate_front``
     - descriptor table, expander, prefix count, pilot staging
     - a descriptor is taken or held, windows are in flight, pilot beats are offered or staged (surplus beats until they are dropped), a bitmap access waits
   * - ``u_gate_lane0`` to ``u_gate_lane3``
     - the staging lane of one layer
     - beats are offered or staged (surplus beats until they are dropped), or the lane holds windows up to its grid write register
   * - ``u_gate_grid0`` to ``u_gate_grid3``
     - the four macros of one layer with their input and row registers
     - that lane issues a write, a write is at the macro pins, or that layer reads
   * - ``u_gate_read0`` to ``u_gate_read3``
     - the read sequencer of one layer
     - that layer prefetches or streams
   * - ``u_gate_cfg``
     - configuration banks
     - a configuration write is executed

The gates are not seen at the ports. Where their timing shows at the ports, as for surplus beats, the testbench checks it there. The two rules at the macro pins are not seen at the ports, and the testbench, which may not reach inside the design, does not check them. The idle measurement checks that the gates are closed in idle.

Throughput
----------

A cell-symbol enters in at most 440 cycles and leaves in at most 440 cycles at 8 positions per cycle, sustained, with every source valid and every output ready. At 4 positions both figures double. The testbench reports ``FIGURE positions``, ``FIGURE symbol_in_cycles``, ``FIGURE symbol_out_cycles`` and ``FIGURE start_latency_cycles``:

- ``symbol_in_cycles`` is the largest number of cycles between the first accepted beats of consecutive cell-symbols on a layer stream, in steady state, over a run of full-band four-layer data cell-symbols. Streams that carry only padding beats are left out, because the block takes those early.
- ``symbol_out_cycles`` is the same at the outputs, counted at word 0.
- ``start_latency_cycles`` is the largest number of cycles from a start (``tx_start`` and ``tx_pending`` high) to word 0 being valid on every output.
