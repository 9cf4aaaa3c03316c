# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed eco2 database of runs record `28_eco2_reset_gate`, drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/eco2_routed.png` marks eco2's cells in the same picture and `runs/eco1_routed.png` those of eco1 (release 1.2). `runs/clock_tree.png` draws the clock tree of release 1.1 over the floorplan (`make clock-picture`); the ECOs add their registers on existing leaves.

## Releases

| release | commit | verdict | record |
|---|---|---|---|
| 1.0 | d2208cd | `SIGNOFF PASS rem: 27 passed`, own checks 8 of 8, `--release` 28 passed | `14_release_1_0_one_run` |
| 1.1 | 197decd | `SIGNOFF PASS rem: 27 passed`, own checks 8 of 8, `--release` 28 passed; four of its own targets missed (below) | `19_release_1_1` |
| 1.2 | 885cdaa | base `SIGNOFF PASS rem: 27 passed`, ECO `SIGNOFF PASS rem_eco1: 28 passed`, own checks 8 of 8 on both, in one clean `make signoff`; `--release`: base 28 passed, ECO 29 passed | `25_release_1_2` |

**The current build is runs record `28_eco2_reset_gate` (commit ea286af), and it is not signed off.** Sign-off gives `SIGNOFF OPEN` on the base (26 passed), eco1 (27 passed) and eco2 (27 passed), with only the static drop on VSS open: 3.12% against 3% at SS (0.63 V, 100 C), the corner of the targets, as the locked limits ask. Two of the project's own checks fail on every database: the idle standard-cell power at SS is 15.09% to 15.21% of full load against 15% (`make idle-power`), and the timing model's `csr_clk` latency at FF is 5.2 ps from the block's against 5 ps (`make model-check`, part of `make views-checks`). All three stand in `signoff/pending` (below); the model's miss is new in this build, whose route differs, and needs a new base. Every other check of sign-off and every other own check passes on every database. Release 1.2 (885cdaa) stays the latest release, and at SS it gives 3.14% and 19.38%.

This build adds three things to release 1.2:

- A second functional ECO (`eco/reset_gate_rtl.patch`, `eco/reset_assert_test.patch`, `flow/eco_reset_gate.py`, `signoff/rem_eco2.toml`) on eco1's routed database. Every ready, `tx_pending`, every `txL_tvalid` and `csr_ack` is low from the assertion of its reset, before any clock edge and at power-up: each is its register gated by the reset synchronizer's output, a NOR2 of the register's inverted output and the reset, which is the one gate between the register and the pin. The registers keep their scan flops and their synchronous reset, so every functional register is on a scan chain: 14,552 scan flops, and only the four flops of the reset synchronizers outside scan (`make scan-shift`). The bench run `reset_assert` and a four-state check of the first assertion fail on release 1.2 (`make eco2-test-on-release`) and pass on the ECO. In record 28 eco2 took 53.5 min from its patched copy to its GDS (target 60 min at 8 threads), with one route of its 51 changed nets and a closing stage that mended -4.75 ps on the reset's path to `tx0_tvalid` with five threshold swaps; `cells_added` is 28 against 600 and `nets_rerouted` 82 against 2,000.
- A leakage recovery on every database (`flow/leakage.tcl`, stages `5_6_leakage` and `5_7_close`): data cells with setup slack to spare go one threshold step up in place, which took the idle share at SS from 19.38% to 15.09% on the base and 15.21% on eco2, and the VSS drop from 3.14% to 3.12%.
- The strap share counted with the kit's spacing table: a track is taken where a minimum-width wire on it would break the layer's spacing to a strap. The M7 share over the west region is 28.2% (25.6% by the plain spacing), against 30%.

Record 28 is one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a clean clone of ea286af with an empty build folder: it built the base, eco1 and eco2, each stage once, and ran every sign-off and own check on all three. The out-of-memory killer stopped eco2's sign-off in that run; it ran again alone on the same database, nothing rebuilt (the record says how). The RTL patch and edit script of the earlier eco2, which rebuilt the twelve registers as DFFASRHQNx1 flops outside the scan chains (`eco/reset_assert_rtl.patch`, `flow/eco_async_reset.py`), stay in the tree outside the build and CI; they run at commit 171ab48.

**Release 1.2 is commit 885cdaa, and the base and the ECO are signed off: `SIGNOFF PASS rem: 27 passed` and `SIGNOFF PASS rem_eco1: 28 passed`.** All 8 of the project's own checks pass on each database (`make signoff`: `18 passed, 0 failed`). The release record is runs record `25_release_1_2`: a clean clone of that commit with an empty build folder ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` once, from synthesis to sign-off and the own checks. The base's GDS took 98.0 min, with one full detailed route, and the ECO 22.6 min more. `signoff run ... --release` then ran on the same build for both configurations and gave `SIGNOFF PASS rem: 28 passed` and `SIGNOFF PASS rem_eco1: 29 passed`, each with its 24 figures equal to those recorded in `runs/signoff.csv`.

Release 1.1 is commit 197decd, signed off as `SIGNOFF PASS rem: 27 passed`. All 8 of the project's own checks pass beside it (`make signoff`: `9 passed, 0 failed`). The release record is runs record `19_release_1_1`: a clean clone of that commit with an empty build folder ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` once, from synthesis to sign-off and the own checks, in 107.1 min, with one full detailed route. `signoff run signoff/rem.toml --release` then ran on the same build and gave `SIGNOFF PASS rem: 28 passed` (the release bars add the comparison with `runs/signoff.csv`, 24 of 24 figures equal). Its sign-off figures equal those of the candidate build, runs record `18_release_1_1_candidate` (e0adae4), whose timing model failed `make model-check`; release 1.1 carries the fix of the model.

Release 1.0 (runs record `14_release_1_0_one_run`, 257.5 min) has its clock pin elsewhere and a clock tree balanced on placement estimates. It is rebuilt from its commit: `git checkout d2208cd`, then `make signoff`.

**Release 1.1 failed hold when rebuilt elsewhere, and release 1.2 (885cdaa) supersedes it.** A clean clone of 197decd built with `make signoff NUM_CORES=8` on another machine of the same kind routed differently and failed sign-off's hold by 1.2 ps at FF (`u_lane3.port_data[36]` to `u_lane3.slot_data[3][36]`, both modes). The detailed route is not repeatable at a fixed thread count, on that machine or on this one (runs record `24_release_1_2`). The flow therefore ends with a closing stage, `5_5_close`. It times the routed database with the sign-off constraints of both modes at SS, TT and FF. It repairs anything under hold +5 ps or setup 0 by routing only changed nets, and fails the build after three rounds rather than hand a miss on (runs record `20_closure_on_every_rebuild`, where it also failed on a bad input). Its hold repair reads the misses on the routed extraction and puts delay cells in front of them (9a3795a). `repair_timing` times on placement estimates, on which a miss that the wires make does not show: in record 24 it read that build's -1.22 ps as passing and inserted nothing, and the delay cells then mended it in one round. The 18 ps of planned skew on the staging slots' transfer stays: taking it out moved the port window's reference (record 20).

Two clean builds of 885cdaa ran side by side (runs record `25_release_1_2`). The 8-thread build, `make signoff`, gave `SIGNOFF PASS` for the base and the ECO with every own check (`18 passed, 0 failed`). Its closing stage found nothing to repair on either database: hold +7.94 / +12.64 / +6.99 ps at SS, TT and FF on the base, setup +1.76 ps. The 4-thread build of the base routed differently and also needed no repair: hold +8.92 / +11.29 / +8.24 ps, setup +3.61 ps, as the closing stage read them. Its sign-off gave `SIGNOFF PASS rem: 27 passed` (setup +5.5 ps at SS, hold +8.92 / +11.29 / +8.24 ps at SS, TT and FF), and 7 of its 8 own checks passed (`8 passed, 1 failed`). It failed one own check, `make model-check`, by 0.1 ps, as record 22's 4-thread build did. The model's `csr_clk` latency at FF is 5.1 ps later than the block's, against 5.0 (below). Part A's two builds therefore do not both pass every own check, and the fix, a root buffer at the `csr_clk` pin, needs a new base. The 4-thread build's hold-phase route was also stopped once by the out-of-memory killer while the release build signed off, and was resumed from its stamped stages.

Release 1.2 adds the register `DESC_DROP` as a functional ECO on the routed base (`eco/desc_drop.patch`, `eco/desc_drop_fix.sv`, `flow/eco.mk`, `signoff/rem_eco1.toml`). `make signoff` builds the base and then the ECO from a clean checkout and signs off both. In the release build the ECO took 22.6 min from the base's GDS to its own and routed only changed nets. It created 183 cells, renamed 3 registers in place and added 19 hold cells, so `cells_added` is 205 against 600. It rerouted 498 nets against 2,000 and moved no base cell. The read path takes a correction written by hand (`eco/desc_drop_fix.sv`), where copying its cones took 1,069 cells. The configuration registers keep their base names: the patch stores the banks in vectors named as the base's synthesis names their words. In record 24, with the banks named by bit, sign-off counted 2,083 renamed registers as added (2,288 in all; runs records `21_eco_import_trials`, `23_eco_desc_drop` and `25_release_1_2`). The interface specification describes the current build, eco2 on release 1.2.

The figures below are those of the eco2 database of runs record `28_eco2_reset_gate`, the current build; release 1.2's stand in record `25_release_1_2`, and release 1.1's in record `19_release_1_1` and in the second table.

| target (specification) | limit | eco2 database, record 28 | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | +2.87 ps at SS, +99.11 ps at TT, +144.54 ps at FF in `func`; +441.09 ps at SS in `shift` (sign-off) | `28_eco2_reset_gate` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | +18.33 ps at SS, +17.21 ps at TT, +12.83 ps at FF, both modes (sign-off) | `28_eco2_reset_gate` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | **110.4 ps** at SS (69.2 ps in the base; eco1's 19 registers behind its new gate arrive at up to 517.7 ps), 50.5 ps at FF (extracted, `make clock-report`) | `28_eco2_reset_gate` |
| port registers near the mean clock arrival | 47 ps | 41.8 ps worst at SS, 28.0 ps at TT, 20.2 ps at FF, 0 of 2,044 outside (sign-off) | `28_eco2_reset_gate` |
| clock-pin slew at TT | 60 ps | 46.6 ps worst (sign-off) | `28_eco2_reset_gate` |
| data slew at SS | 320 ps | 298.7 ps worst, 0 pins over (sign-off) | `28_eco2_reset_gate` |
| placed cells | about 48,000 | **59,373** standard cells without taps, 5,725 of them hold cells named `hold*` (`make clock-report`) | `28_eco2_reset_gate` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, 4-position build scaled to 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `28_eco2_reset_gate` |
| cell-symbol out, 4-position build scaled to 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `28_eco2_reset_gate` |
| start latency | <= 6 cycles | 2 | `28_eco2_reset_gate` |
| handshake outputs in reset | low while the logic behind them is in reset | low from the assertion of each reset (bench run `reset_assert`, `make four-state`); release 1.2 holds them up to the next clock edge (`make eco2-test-on-release`) | `28_eco2_reset_gate` |
| full scan | every functional register in a scan chain | 14,552 scan flops in 17 chains; outside scan only the four flops of the reset synchronizers (`make scan-shift`) | `28_eco2_reset_gate` |
| SLVT share of placed cells | <= 35% | 2.2% of 59,373 (`make slvt-share`) | `28_eco2_reset_gate` |
| static IR drop per rail, at SS | <= 3% | VDD 2.61%, **VSS 3.12%** (19.6 mV at a grid macro of the field), sign-off ir at SS fed at the planned M7 feed points, workload activity | `28_eco2_reset_gate`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks, by the spacing table | <= 30% | M6 15.5%, M7 18.9% (28.2% west, 16.2% field), routed block (`make strap-share`) | `28_eco2_reset_gate` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `28_eco2_reset_gate` |
| idle standard-cell power, at SS | <= 15% of full load | **15.21%**, 2.535 of 16.67 mW at SS over the quiet part of the idle run (`make idle-power`) | `28_eco2_reset_gate` |
| timing model against the block | within 5 ps | **`csr_clk` latency +5.2 ps at FF**, and `csr_rdata[11]` setup at FF 5.0 ps apart; every other port group and corner within 5 ps (`make model-check` fails) | `28_eco2_reset_gate` |
| DRC, LVS, routing | clean | clean (sign-off) | `28_eco2_reset_gate` |
| die area (locked goal) | 66,004.0 to 66,004.5 um2 | 66,004.24 um2 (325.080 x 203.040 um) | `06_first_full_pass` |
| starting utilization, aspect | 48%, 1.6:1 | 48.0%, 1.614:1 (320.76 x 198.72 um core) | `06_first_full_pass` |

The targets that release 1.1 set itself, against release 1.0:

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| sign-off | `SIGNOFF PASS`, own checks pass, `--release` passes | `SIGNOFF PASS rem: 27 passed`; own checks 8 of 8; `--release` 28 passed | the same |
| setup, `func` | slack >= 0 | +1.8 ps at SS, +99.1 ps at TT, +148.7 ps at FF (sign-off) | +14.5, +110.0, +153.4 ps |
| hold, both modes | at least +5 ps | +7.9 ps at SS, +12.6 ps at TT, +7.0 ps at FF (sign-off) | +3.4, +5.4, +1.8 ps |
| `clk` register spread at SS | at most 60 ps | **73.0 ps** (406.6 to 479.6 ps; `make clock-report`) | 108.1 ps |
| `clk` group means at SS | within 15 ps | **28.6 ps** apart (429.0 to 457.6 ps) | 51.3 ps apart |
| mean `clk` insertion at SS | at most 450 ps | 448.9 ps | about 570 ps |
| hold cells | at most 3,000 | **5,539** | 6,777 |
| placed cells without taps | at most 55,000 | **58,952** | 61,135 |
| standard-cell power at TT, workload | below 21.51 mW | 21.07 mW (sign-off power) | 21.51 mW |
| idle standard-cell power | at most 15% | 13.05% (`make idle-power`) | 13.93% |
| port registers near the mean clock arrival | 47 ps | 41.8 ps worst at SS, 28.0 ps at TT, 20.2 ps at FF, 0 of 2,044 outside (sign-off) | `28_eco2_reset_gate` |
| clock-pin slew at TT | 60 ps | 46.6 ps worst (sign-off) | `28_eco2_reset_gate` |
| SLVT share of placed cells | <= 35% | 2.2% of 59,373 (`make slvt-share`) | `28_eco2_reset_gate` |
| timing model against the block | within 5 ps | **`csr_clk` latency +5.2 ps at FF**, and `csr_rdata[11]` setup at FF 5.0 ps apart; every other port group and corner within 5 ps (`make model-check` fails) | `28_eco2_reset_gate` |
| full detailed routes per build | one | one (21.0 min), and two routes of the ECO's changed nets (6.5 min each) | two (91.2 and 86.0 min) |

The spread, the group means, the hold cells and the placed cells missed their targets in three attempts (runs records `16_clock_tree_pilot`, `17_clock_tree_second_attempt` and `18_release_1_1_candidate`), and release 1.1 went on from the best routed database that signs off; they stand in `signoff/pending`.

## RTL freeze

The RTL is frozen as of the first full pass. Later RTL changes need a reason from a report, a review or a failing test, and the runs record that makes the change names it. The outline that 48% starting utilization and 1.6:1 give is fixed in `flow/floorplan.tcl`:

| item | value |
|---|---|
| core (width x height) | 320.760 x 198.720 um, 63,741 um2 |
| die (width x height) | 325.080 x 203.040 um, 66,004 um2, core 2.16 um inside on every side |
| aspect, core | 1.614 : 1 |
| starting utilization | 48.0% = (7,403.1 um2 of synthesized standard cells + 23,194.0 um2 of macros) / core area, before scan insertion, taps and repair |

The height is a multiple of 2.16 um (8 rows, 45 M4 tracks), so that the macros on the north core edge have their pins on tracks.

## Open items

Release 1.2 (885cdaa) is signed off and is the latest release. Closed since the first full pass: setup and hold at every corner and mode, the port-register window and clock-pin slew (sign-off), every port's buffer at its pin and data slew, idle power, the hold ECO's routing, the IR drop at the planned feed points, and mutants 30 and 97. Closed in release 1.1: hold of at least +5 ps at every corner, the mean `clk` insertion delay, standard-cell power below release 1.0's, one full detailed route per build, and the timing model of the new clock pin (`make model-check`). Closed in release 1.2: a closing stage that holds its targets on the database that it hands on, and the ECO's targets, `cells_added` included (205 against 600). Closed in record 26: the handshake outputs low from the assertion of each reset (eco2), and the strap share by the spacing table. Closed in record 27: eco2's `equiv` (the ECO's netlist under the database's register names). Closed in record 28: every functional register of eco2 on a scan chain, and one clean `make signoff` of all three databases. Open, the first five items in `signoff/pending`:

- The static drop on VSS at SS is 3.12% against 3%, in a grid macro of the macro field, after three attempts (runs record `26_eco2_power_at_ss`): the leakage recovery, and on the placed design wider M7 straps over the field (no gain in the estimate) and feed points at a 25 um pitch (1.06% against 2.49% in the same estimate). Only a change of the power grid meets it: feed points at a 25 um pitch over the macro field, which is the chip's bump plan.
- The idle standard-cell power at SS is 15.09% of full load on the base, 15.19% on eco1 and 15.21% on eco2, against 15% (record 28), after three attempts (record 26): the leakage recovery by slack (15.12% on the base), the same without give-backs on clock nets (15.09%), and with the clock tree's 3,156 buffers in RVT as well (14.30%, but setup -100.3 ps at SS on the root gates' enables). The leakage left in idle is mostly the LVT clock tree, so it needs a tree built and balanced in RVT, in a new base.

- The `clk` spread is 73.0 ps at SS against 60 ps (114.0 ps with the ECO's registers), and the group means lie 28.6 ps apart against 15 ps, after three attempts. The balance aims every group at a mean of its SS arrival and its FF arrival scaled to SS, and groups differ in their share of wire delay, so groups balanced in that measure stay up to 20 ps apart at SS (design review, finding T7). The port window holds (42.4 ps against 47.2 ps).
- 5,539 hold cells against 3,000, and 58,952 placed cells without taps against 55,000 (planned 48,000), after three attempts (5,558 and 59,154 with the ECO); most hold cells come from the repair after the tree.
- The timing model's `csr_clk` latency at FF is 5.2 ps later than the block's on the base, eco1 and eco2 of record 28, against 5.0 ps, and `make model-check` fails on all three (with `csr_rdata[11]` setup at FF 5.0 ps apart); it was 4.8 to 4.9 ps in the release build and record 27, where the check passes, and 5.1 ps in the 4-thread builds of records 22 and 25. It stands in `signoff/pending`. The `csr_clk` root buffer stands 111 um from its pin, and the Liberty model lumps that wire's 21.9 fF into the pin, so the model runs 3.2 to 5.1 ps late in every build; the fix is a root buffer at the pin in a later base.
- Setup at SS passes by 2.9 ps on eco2, 2.8 ps on eco1 and 3.4 ps on the base (record 28), on the paths from `tx0_tready` into `u_reader.g_layer[0]` and the inferred clock gate `_75704_` (finding F3). The closing stage swaps threshold voltages on a path under 2 ps and sizes or buffers only under zero, since `repair_timing` judges on placement estimates and its changes to this path read 13 ps better there than once routed (record 23).
- Mutant 108 survives (109 in the ECO's draw): it delays the last layer-0 grid write of a cell-symbol until the next grid clock edge, which no port shows. The specification states the rule at the macro clock pins, but sign-off's design check fails a bench that reaches inside the design, so the bench does not check it.
- Review findings E3, E12 and E16 (`doc/design_review.rst`) are open. E12 shows in the ECO's clock report: its 19 registers behind the new gate arrive at up to 520.6 ps at SS, 41.0 ps after the base's latest.
- The detailed route is not repeatable at a fixed thread count (records 22, 24 and 25), so a rebuild gives other wires; the closing stage keeps the targets, not the figures.
- The platform copy's stamp hashes the path of `flow/stack.tcl`, so a checkout in another folder rebuilds every stage; a stage's inputs are otherwise hashed by content.
- In `flow/close.tcl` the hold repair names its cells in a loop that `insert_buffer` makes redundant, since the tool numbers them itself.
- M6 is not widened over the west region; the west region holds 2.43% on VSS and 1.64% on VDD against 3% at the planned feed points in release 1.1 (2.42% in release 1.0), and the plan and review finding R8 say so. The worst nodes lie in the macro field: VSS (2.70%) in the lane 1 channel at x 148.9, y 126.4 um and VDD (2.31%) at x 199.5, y 92.6 um (sign-off ir).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and tclsh. Nothing is installed from a registry.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs four steps side by side: `signoff run signoff/rem.toml --only lock,design,bench,coverage,mutants`, the same checks of each ECO's configuration on its patched copy (eco1 and eco2), and the flow through scan stitching with its checks (`make ci-flow`: unconstrained endpoints and unmatched constraints in every SDC, macros, supplies, floorplan and pin targets, and the scan shift simulation on the stitched database) followed by `signoff run --early` on that database. It prints a closing line of passed and failed steps.

| target | does |
|---|---|
| `make stack` | derives the M1 to M7 platform copy from the installed kit under `build/platform` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `leakage`, `final` | the flow stages, each writing a database under `build/rem` and rerun only when its inputs' content changes; `route` ends with the closing stage (`5_5_close`), `leakage` swaps threshold voltages by slack and checks again (`5_6_leakage`, `5_7_close`), and `final` also streams `build/rem/6_final.gds` |
| `make views` | hand-off views in `build/rem/views`: GDS, LEF abstract, netlists, SPEF per corner, late and early Liberty models per corner, SDC per mode |
| `make power-sources` | writes the planned M7 feed points of the routed grid into `signoff/rem.sources.toml` (generated, committed) |
| `make picture`, `make clock-picture` | the layout without fill and the clock tree over the floorplan, drawn from a database (`PICTURE_ODB`) |
| `make signoff` | the base flow to its closed database, then side by side the base's GDS and the two ECOs (eco1 on the base, eco2 on eco1), and on each database `signoff run` of its configuration in full and the project's own checks below, with one closing count, in which a sign-off counts as passed on `SIGNOFF PASS` alone |
| `make base-signoff` | the base alone: its flow to GDS, `signoff run signoff/rem.toml` and the own checks |
| `make ir` | static IR drop of the placed design at the planned feed points |
| `make bench` | lock, design and bench checks of sign-off |
| `make bench-other-positions` | the bench on a copy of the RTL at the other value of `POSITIONS` |
| `make eco-final` | an ECO in `build/eco1` or, with `ECO_NAME=eco2`, `build/eco2`: patched copy, synthesis, import, route of changed nets, closing stage, leakage recovery, fill and GDS; eco1 (descriptor drop, release 1.2) starts from the base's closed database and eco2 (handshake outputs gated by their reset) from eco1's |
| `make eco-signoff` | `eco-final`, then `signoff run signoff/rem_ECO_NAME.toml` and the own checks on the ECO's database, with a closing count |
| `make eco-picture` | the routed ECO database drawn without fill, its new cells marked, in `build/ECO_NAME/routed.png` |
| `make eco-frozen` | writes the ECO's `[frozen]` exceptions from its import report into `signoff/rem_ECO_NAME.frozen.toml` (generated, committed) |
| `make eco2-test-on-release` | eco2's bench run `reset_assert` and four-state check on release 1.2's sources, where both must fail |
| `make leakage-fault` | the leakage stage with its guard off on the closed database, where it must stop |

The project's own checks, each of which has a planted bad input under `tests/cases` and a `-faults` or `-fault` target that shows it failing:

| target | checks |
|---|---|
| `make four-state` | Icarus, four-state: every clock gate passes edges during `rst_n`, and no control output is unknown after both resets at their minimum lengths; on eco2's copy also every handshake output low from the first assertion of its reset |
| `make scan-shift` | traces the 17 chains in the final database and shifts a random pattern through all of them in Icarus on the netlist; fails on a storage cell outside the chains that is no reset synchronizer's flop |
| `make gds-layers` | no shape above M7, and no unknown layer, in the final GDS |
| `make strap-share` | supply straps take at most 30% of the M6 and M7 tracks, over the core, the west region and the macro field; a track is taken where a minimum-width wire on it would break the layer's spacing rules to a strap, its spacing table included |
| `make slvt-share` | SLVT cells are at most 35% of the placed standard cells |
| `make clock-report` | at SS and FF on extracted parasitics (its own extraction, or `SPEF_SLOW` and `SPEF_FAST`): arrivals by tree group, the port-register window, macro offsets, hold and setup, and the placed cells by class against the planned 48,000; fails on a port register outside its window |
| `make views-checks` | builds the views, then `lef-check` (the abstract's size, pins by edge and layer, nothing above M7) and `model-check` (the Liberty model's port slacks and clock latency against the block's own timing at SS and FF, within 5 ps) |
| `make idle-power` | standard-cell power of the idle run at most 15% of the workload run, both from sign-off's power check at the limits file's power corner (SS) |

`NUM_CORES` sets the thread count of every tool (default 8). It is part of each stage's inputs, so changing it reruns the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `rem_top` |
| `sim/` | simulation models of the two macros |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode |
| `flow/` | stack script, ORFS configuration, the flow's own Tcl stages, view writers and CI checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their bad inputs |
| `doc/` | specification, plan and design review |
| `runs/` | run records and the table of runs |
