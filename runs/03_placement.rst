Placement at 4 positions with the registered grid paths
=======================================================

Commit ec7f093 (4 positions, grid write transport registers, per-half row registers, each half's macros in one row) was taken through ``make place`` and ``make ir`` in ``build/rem`` with 4 threads. Clocks are ideal and parasitics are estimated from placement, with the flow SDC: 28 ps setup uncertainty, 5% derates on cells and nets, 10% on the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - trial (8 positions, 81ebac3)
     - this run (4 positions, ec7f093)
   * - synthesized cells
     - 50,512
     - 48,239
   * - scan flops
     - 12,456
     - 14,545
   * - core (um)
     - 320.8 x 198.7
     - 321.2 x 198.7
   * - placed cells, no taps
     - 56,792
     - 49,438
   * - SLVT cells
     - 5,124 (9.0%)
     - 3,287 (6.6%)
   * - setup WNS at SS, global placement
     - -1,685 ps
     - -342 ps
   * - setup WNS at SS, detailed placement
     - -245 ps
     - +47 ps
   * - setup TNS at SS, detailed placement
     - -1.11 ns
     - 0
   * - hold WNS at FF, before the clock tree
     - -17 ps
     - -16 ps
   * - utilization after repair
     - 51%
     - 50%

Setup is met at SS after detailed placement. The worst path now ends on the new row register::

    Startpoint: u_grid2.rdata_valid[3]$_SDFF_PN0_
    Endpoint: u_grid2.row_data[0][243]$_DFFE_PP_
                                     47.34   slack (MET)

The cause is fanout, not distance or depth. Each valid bit selects and enables 128 row-register bits, so repair built an eight-buffer tree of about 520 ps. At global placement, before that tree, the path stood at -342 ps. The margin of 47 ps is thin once the clock tree adds skew. A registered copy of the select for each 32-bit slice would take the tree off the path, and is the first RTL change if the routed design misses here. The next groups are ``txL_tready`` into the reader's spare registers (+101 ps) and the pilot staging rotation (+132 ps, logic depth).

The hold misses of 16 ps are all on macro inputs of the bitmap table, which need about 50 ps of hold. Hold repair runs after the clock tree, so these are expected here.

The layout picture (``placed.png``) shows the west region full, the corridor packed with cells along its whole length, and the channels nearly empty under their soft blockages. The corridor is also where the buses route, which is the main routing risk of the next pass.

Static IR drop
--------------

``make ir`` used the planned feed points (48 on VDD, 40 on VSS, all on M7), the macro powers of the specification (30.6 mW for all 18) and the cells' power from ``report_power`` at the timer's default activity before the clock tree (20.5 mW at TT). Layer resistances are those of the platform's RC settings for M1 to M7, not the kit values that sign-off uses, so this is an estimate.

.. list-table::
   :header-rows: 1

   * - corner
     - VDD
     - VSS
   * - TT, 0.70 V
     - 13.4 mV (1.92%)
     - 14.1 mV (2.02%)
   * - SS, 0.63 V
     - 13.7 mV (2.17%)
     - 15.1 mV (2.39%)

Every figure is under the 3% limit and under the 2.5% at which the plan halves the feed pitch over the west region, so the 50 um pitch stays. The strap share is 14.3% on M6 everywhere, 25.5% on M7 over the west region and 14.8% on M7 over the field.

Not run here: the clock tree, routing, hold repair, IR drop with the workload's activity, and the M6 widening over the west region that the plan asks for.
