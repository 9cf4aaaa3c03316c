Clock tree, hold repair and the first global route
===================================================

These runs took the placed design at 4 positions through scan stitching, the clock tree, repair and global routing. Figures are at FF for hold and SS for setup, with placement parasitics and propagated clocks after the tree, from the flow SDC (``scan_en`` and ``test_mode`` free, so shift paths are repaired too). The hold histograms come from a scratch script that buckets every violating endpoint by cell pin and slack.

Macros on a leaf net
--------------------

The first tree took the macro clock pins off before ``clock_tree_synthesis`` and put each one back on the nearest leaf net of its own gated branch. The grid macros' clock pins sit at the top edge of each macro, so for the north row they stand at the north core edge, 120 to 150 um from the nearest leaf buffer in the corridor. Hold repair stopped:

::

    u_grid0.u_sram0.u_macro/wd_in[9]   648.50  376.26  -272.24 (VIOLATED)
    [INFO RSZ-0032] Inserted 12228 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The macro clock arrived at 614 ps against 285 ps at the registers that drive its inputs, with the macros' 50 ps hold time on top, so every one of the 2,300 macro input pins needed several buffers.

Fix: each pair of macros whose clock pins meet at a channel end gets its own BUFx8 there, hung on the first buffer level below its gate. After that no macro pin is among the hold violations, and the macros are clocked about one leaf level ahead of their input registers.

Scan chain order
----------------

The chains were first ordered by location alone. Consecutive flops then belonged to different clock gates, and a direct QN-to-SI hop between branches fails hold by the skew between them:

.. list-table::
   :header-rows: 1

   * - chain order
     - SI endpoints failing hold
     - D endpoints failing hold
   * - by location
     - 3,175
     - 2,355
   * - by clock gate, then location
     - 339
     - 2,890

Each lane of a column now takes the flops of one gate together. The D figure moved with a new placement, not with the order.

Tree settings that did not help
-------------------------------

``-balance_levels`` with clusters of 16 sinks and 25 um raised the latest register arrival from 569 to 658 ps at SS and the count of D endpoints more than 100 ps short from 248 to 684. Clusters of 12 sinks and 20 um without it gave 650 such endpoints. Both were dropped, and the tree keeps clusters of 20 sinks and 40 um.

Repair
------

With the macro buffers and the new chain order, setup repair cleared the clock-gate enables (-112 ps at ``u_gate_front.u_icg/ENA``, from the reset synchronizer through the enable OR) and hold repair inserted 7,912 buffers:

::

    0     |  0 |    0 | +0.0% | -105.495 | -108989.492 | u_lane3.port_data[51]$_DFF_P_/SI
    final |  0 | 7912 | +2.7% |    5.001 |       0.000 | u_pilot_stage.slot_data[4][118]$_DFFE_PP_/D
    worst slack max 2.38
    worst slack min 2.27
    Design area 33534 um^2 53% utilization.

Global route overflow at the west edge
--------------------------------------

Global routing ended with 3,174 overflows, all of them within 20 um of the west core edge (2,548 horizontal, 620 vertical):

::

    M2   1126369   281103   24.96%   10 / 0 /  625
    M4   1139365   341150   29.94%   16 / 0 / 1112
    M6   1075402   206264   19.18%   12 / 0 /  815
    Total                             39 / 17 / 3174
    [ERROR GRT-0116] Global routing finished with congestion.

Two causes were found. The pin placer had packed the 783 layer and pilot inputs at two tracks apart into the middle 75 um of the west edge (y from 59 to 134 um), although 133 um were free. And the input port registers, which hang on the ungated part of the tree, were clocked 30 to 40 ps after the mean arrival at FF, against input delays of zero from the mean, so each stream input took hold buffers right at the edge.

Fixes for the next run: pins at least three tracks apart, which spreads the inputs over the whole edge below the tables, and delay buffers taken out of the chain that the tree builder puts ahead of the ungated registers until their mean arrival is at least 20 ps ahead of the overall mean at SS. Global routing now goes on to detailed routing when overflow is left, so that the router's checker and sign-off count what remains.
