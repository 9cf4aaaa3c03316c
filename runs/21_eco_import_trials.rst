ECO import trials on the release 1.1 database
=============================================

Before the ECO of release 1.2 runs on its own base, we tried the import of ``flow/eco_import.py`` on the routed database of release 1.1 (``5_4_vt_swap`` of runs record ``19_release_1_1``, scratch folders, 2 threads), with two patched netlists synthesized by ``make synth`` exactly as the base: a change of ``ID`` alone, and the RTL part of ``eco/desc_drop.patch`` (``DESC_DROP``). Each trial ran the import and ``flow/eco_apply.tcl`` (edits, legalization with every base cell locked, hold of the new paths), then sign-off's ``equiv`` (and ``rtl`` or ``frozen`` where named) on the placed database, before any route. Nothing here is a release figure.

Matching by structure failed first. With ``ID`` alone changed, 14,635 of the 47,796 gates of the patched netlist had no structural twin in the base, and 11,039 register inputs looked changed, buffers and inverter pairs counted as transparent: ABC maps the flat design anew for any change. Matching by function, on random values from the common leaves, found exactly the two changed registers (``core_rdata[0]`` and ``[1]``), copied 9 cells, swept 11, and ``equiv`` passed (6 of 6 items, 46 s).

The ``DESC_DROP`` patch then showed three things.

- Synthesis names the words of ``cfg1`` and ``cfg2`` anew: 1,389 registers of the base and 1,408 of the patched netlist have no name in the other. Pairing by exact decision diagrams of their inputs and clock-gate enables matched 1,435, leaving the 19 new registers. A name common to both can belong to another word (``cfg1[1][5]`` is word 16 of the base and word 1 after the patch), so 46 registers with a common name but a different clock enable were paired by function too.
- Equal random values are not equal functions. Reusing base nets by values alone, the import copied 213 cells, and ``equiv`` failed: 43 registers (``core_rdata[2]`` to ``[31]`` and the 13 record registers) differ from the patched netlist. A read of one address is one pattern in thousands, and 87 nets of the patched netlist had the values of a base net but another function. With reuse only where structure or decision diagrams prove the function, ``equiv`` passed (6 of 6 items, 28 s), at 1,090 copied cells.
- Sign-off pairs registers by name. With the base's names kept, ``rtl`` failed on 1,258 registers. With the 1,429 named registers renamed in place to their names in the patched netlist, ``equiv`` against that netlist passed, but ``rtl`` still failed on 1,253 registers (847 s): sign-off's own elaboration of the patched RTL names the words of ``cfg0`` differently again, and every register that reads the configuration differs through them.

.. list-table::
   :header-rows: 1

   * - trial
     - copied cells
     - swept
     - ``equiv``
     - ``rtl``
     - ``frozen`` figures
   * - ``ID`` alone, reuse by values
     - 9
     - 11
     - pass
     - not run
     - not run
   * - ``DESC_DROP``, reuse by values
     - 213 (19 registers, 1 clock gate)
     - 79
     - fail, 43 registers
     - fail, 1,258 registers
     - 238 added, 79 removed, 461 nets without wires
   * - ``DESC_DROP``, reuse proved
     - 1,090
     - 918
     - pass
     - not run
     - 1,138 added (48 hold cells), 918 removed, 2,521 nets without wires
   * - the same, 1,429 registers renamed in place
     - 1,090
     - 918
     - pass
     - fail, 1,253 registers
     - not run
   * - banks as packed arrays, 2,083 registers renamed in place
     - 1,069
     - 926
     - pass
     - pass
     - not run

Two more syntheses placed the cause of the new names. With the register port's new ports added and unused, ``cfg0`` and ``cfg2`` were named anew (1,258 registers), and with the descriptor table changed and the register port untouched but for ``ID``, ``cfg1`` was (666). Yosys keeps these arrays as memories and names their words by how it merges their read ports, which any change anywhere in the design can turn. The names cannot be kept stable from the netlist side, so the patch now declares the three banks as packed arrays, whose registers are named by bit in synthesis and in sign-off's elaboration alike. On the same database that import paired 2,089 registers by function and renamed 2,083 in place, copied 1,069 cells and swept 926, and sign-off gave ``PASS equiv 6 of 6 items`` and ``PASS rtl 6 of 6 items passed, 126 s``. The renamed registers count as removed and added in the frozen figures, so the target of 600 new cells cannot be met this way as sign-off counts them.

A correction by XOR gate of the base's read data, for endpoints whose difference from the patched netlist is a small decision diagram, was tried and taken out again: only 5 of 33 changed endpoints qualified, for 120 cells, more than their cones.

Not done here: routing, the closing stage, sign-off beyond the named checks, and the own checks on an ECO database. The edits of the last trial took every net of a renamed register out of its wires (4,215 changed nets); ``flow/eco_apply.tcl`` now counts a register renamed in place as unchanged. The figures miss the ECO's targets of 600 new cells and 2,000 rerouted nets.
