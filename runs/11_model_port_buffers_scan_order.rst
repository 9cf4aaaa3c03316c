Timing model, port buffers and scan order
=========================================

Record 10 left the timing model 30 figures outside ``make model-check``'s 5 ps and 8,895 hold cells in the block. This record fixes three causes in the model, which were tried on the views of the run 10 database, and two in the flow, which were judged at global routing on scratch copies beside the release run. Neither flow change is in release 1.0; the next full run carries them.

Timing model
------------

Each step was a scratch build of both corners' views from ``build/rem/6_final.odb`` of record 10, followed by ``make model-check`` (4 threads).

.. list-table::
   :header-rows: 1

   * - step
     - cause
     - misses
   * - record 10
     - 
     - 30
   * - early model per corner
     - one clock-to-output table per output, from its latest path. Two equal arcs in one Liberty cell don't serve: OpenSTA keeps the first arc's tables for both (``report_edges`` showed 817.33 ps on both arcs of ``tx3_tvalid``). ``rem_top_func_CORNER_min.lib``, read with ``read_liberty -min``, moves each clock-to-output table by the nominal spread between the output's latest and earliest path; output hold went from +48.3 to +3.0 ps at SS
     - 18
   * - driver kept on the data inputs
     - the setup and hold values are single values, taken at an ideal edge at the port buffer; the block sees the BUFx4's slew there (12 ps at ``tx3_tready``, SS). Input groups went from +6.7/-6.6 ps to +1.7/-1.9 ps at SS
     - 6
   * - resets raised by their capture tree
     - ``rst_n`` and ``csr_rst_n`` are bounded with ``set_max_delay -ignore_clock_latency``; the model's setup value already takes off the synchronizer's clock tree, 550 ps at SS. Resets went from +549.5 to -2.1 ps at SS, +334.8 to -1.8 ps at FF
     - 4

The four left are setup and hold at ``tx0_tready`` at both corners: -32.9 and +28.6 ps at SS, -14.3 and +12.4 ps at FF. Its pin carries 25.8 fF (below).

Port buffers
------------

A probe of every port's nearest cell on the run 10 database found two ports whose first cell stands more than 15 um from the pin: ``tx0_tready`` (``_47712_``, BUFx12f, 116.0 um) and ``tx_start`` (a hold cell 22.4 um away). On ``3_3_detail_place.odb`` they were ``_47712_`` (BUFx2, 115.2 um) and ``wire1841`` (BUFx10, 43.9 um). ``buffer_ports`` skips a port whose only load or driver is already a buffer, and global placement had put those buffers beside their logic. ``flow/detail_place.tcl`` now moves such a buffer to its pin ahead of repair. At ``3_3``, from the ``3_2`` database of record 10:

.. list-table::
   :header-rows: 1

   * - figure
     - record 10
     - buffers moved
   * - buffers moved to their pins
     - 
     - 4 (``scan_en``, ``test_mode``, ``tx0_tready``, ``tx_start``)
   * - ports with the first cell beyond 15 um
     - 2
     - 0
   * - setup at SS, flow constraints
     - +41.3 ps
     - +29.9 ps (``tx0_tready`` to ``u_reader.g_layer[0].port_user[2]``)

Scan order
----------

On the run 10 database 14,516 scan hops, 5,846 of them between two clock leaves, carried 3,950 buffers: 3,803 of the hops between leaves had one or more, and 55 of the hops inside a leaf. The chains are stitched before the tree, so they cross leaves wherever their walk does. ``flow/scan_reorder.tcl``, called by ``flow/cts_repair.tcl`` ahead of repair, keeps each chain's flops and ports and regroups them so that the flops of one leaf follow each other; leaves follow by the mean position of their flops in the chain, and a synchronizer's first stage stays just ahead of its second. It took the hops between leaves from 5,846 to 2,817 and removed 57 repair buffers left without loads.

Judged on copies of the release run's ``4_2_balance.odb`` (4 threads; the hold figures at global routing are estimates, which the hold ECO repairs after routing):

.. list-table::
   :header-rows: 1

   * - figure
     - release run (flow of c2ee260)
     - scan order
     - scan order and port buffers
   * - hold endpoints found by the repair
     - 11,350
     - 9,196
     - 9,190
   * - hold buffers inserted
     - 8,452
     - 6,532
     - 6,535
   * - setup at ``4_3``, SS
     - +0.85 ps
     - -3.03 ps
     - -3.03 ps
   * - setup at global route, SS
     - +0.57 ps
     - 
     - +0.27 ps
   * - hold at global route, FF
     - -6.92 ps
     - 
     - -19.56 ps
   * - standard-cell and macro area at global route
     - 33,672 um2
     - 
     - 33,533 um2

The regrouped chains cost wire: global route gave 983,817 um of wire against 918,696 um in the release run (+7.1%, about 4.5 um a scan hop), with no overflow. A walk of the leaves that also orders each leaf's flops by distance is the next step. With the port buffers alone, global route gave +2.54 ps setup and -16.33 ps hold, with 8,435 hold buffers. The combined scratch copy then ran ``flow/detail_route.tcl`` on 6 threads beside the release run: 867,114 um of wire and no marker after its last iteration, in about two hours. Neither change has been through the hold ECO or sign-off, and release 1.0 calls neither: both are kept in ``flow/port_buffers.tcl`` and ``flow/scan_reorder.tcl``, which no stage sources yet.

Both changes are in the stages from commit 705a37a on, and release 1.0 was rebuilt with them (runs record ``13_release_1_0_rebuild``).
