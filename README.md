# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed block of release 1.0 drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/clock_tree.png` draws its clock tree over the floorplan (`make clock-picture`).

## Releases

| release | commit | verdict | record |
|---|---|---|---|
| 1.0 | d2208cd | `SIGNOFF PASS rem: 27 passed`, own checks 9 passed, `--release` 28 passed | `14_release_1_0_one_run` |
| 1.1 | not released | work in progress on `main`: the clock tree of the plan's release 1.1, not yet signed off | `16_clock_tree_pilot` |

`main` builds the release 1.1 clock tree (clock pin at the first slab's channel, one bank of root gates, a second balance on the routed block), so its figures are those of runs record `16_clock_tree_pilot`, not the table below. Release 1.0 is rebuilt from its commit: `git checkout d2208cd`, then `make signoff`.

**Release 1.0 is commit d2208cd, and `rem` is signed off: `SIGNOFF PASS rem: 27 passed`.** All 8 of the project's own checks pass beside it (`make signoff`: `9 passed, 0 failed`). The release record is runs record `14_release_1_0_one_run`: a clean clone of that commit with an empty build folder ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` once, from synthesis to sign-off and the own checks, in 257.5 min. Its sign-off log, figures and own-check logs equal those of runs record `13_release_1_0_rebuild`, which built the same flow (a759aa8) in three passes of one build folder. With nothing in `signoff/pending`, `signoff run signoff/rem.toml --release` then ran on the same build and gave `SIGNOFF PASS rem: 28 passed` (the release bars add the comparison with `runs/signoff.csv`, 24 of 24 figures equal). The first release build, runs record `12_release_1_0`, is kept as history.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | +14.5 ps at SS, +110.0 ps at TT, +153.4 ps at FF in `func`; +324.9 ps at SS in `shift` (sign-off) | `14_release_1_0_one_run` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | +3.4 ps at SS, +5.4 ps at TT, +1.8 ps at FF, both modes (sign-off) | `14_release_1_0_one_run` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | **108.1 ps** at SS, 49.4 ps at FF (extracted, `make clock-report`) | `14_release_1_0_one_run` |
| port registers near the mean clock arrival | 47 ps | 42.6 ps worst at SS, 24.4 ps at TT, 20.7 ps at FF, 0 of 2,042 outside (sign-off) | `14_release_1_0_one_run` |
| clock-pin slew at TT | 60 ps | 45.3 ps worst (sign-off) | `14_release_1_0_one_run` |
| data slew at SS | 320 ps | 303.1 ps worst, 0 pins over (sign-off) | `14_release_1_0_one_run` |
| placed cells | about 48,000 | **61,135** standard cells without taps, 6,777 of them hold cells (`make clock-report`) | `14_release_1_0_one_run` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `14_release_1_0_one_run` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `14_release_1_0_one_run` |
| start latency | <= 6 cycles | 2 | `14_release_1_0_one_run` |
| SLVT share of placed cells | <= 35% | 9.1% (`make slvt-share`) | `14_release_1_0_one_run` |
| static IR drop per rail | <= 3% | VDD 2.30%, VSS 2.86%, sign-off ir fed at the planned M7 feed points, workload activity | `14_release_1_0_one_run`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `14_release_1_0_one_run` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `14_release_1_0_one_run` |
| idle standard-cell power | <= 15% of full load | 13.93%, 2.996 of 21.51 mW at TT over the quiet part of the idle run (`make idle-power`) | `14_release_1_0_one_run` |
| timing model against the block | within 5 ps | within 4.1 ps at SS and 3.4 ps at FF at every port group, clock latency within 3.0 ps (`make model-check`) | `14_release_1_0_one_run` |
| DRC, LVS, routing | clean | clean (sign-off) | `14_release_1_0_one_run` |
| die area (locked goal) | 66,004.0 to 66,004.5 um2 | 66,004.24 um2 (325.080 x 203.040 um) | `06_first_full_pass` |
| starting utilization, aspect | 48%, 1.6:1 | 48.0%, 1.614:1 (320.76 x 198.72 um core) | `06_first_full_pass` |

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

Release 1.1, on `main`, is not signed off. In the second pilot of its first attempt (runs record `16_clock_tree_pilot`, flow of 9710401) detailed routing takes 21.5 min instead of 91.2, the `clk` registers arrive at 448.3 ps on average at SS (about 570 in 1.0) and every port register is inside its window, but the registers spread over 77.3 ps against 60, the group means lie 33 ps apart against 15, hold is missed on the flow's constraints (-18.3 ps at SS, -9.8 ps at FF), 6,997 hold cells and 60,410 placed cells stand against 3,000 and 55,000, and the ECO's route of the changed nets stops with `DRT-1231`, so a build routes the whole block twice. The figures below are those of release 1.0.

Closed since the first full pass: setup and hold at every corner and mode, the port-register window and clock-pin slew (sign-off), every port's buffer at its pin and data slew, idle power, the hold ECO's routing, the IR drop at the planned feed points, the timing model against the block (`make model-check`), and mutants 30 and 97. Open:

- The `clk` spread is 108.1 ps at SS against the plan's 60 ps (83.5 ps in runs record `12_release_1_0`). The port window, which is the limit, holds (42.6 ps against 47.2 ps). The group means lie from 546.7 ps (`u_gate_front`, whose input port registers are aimed 18 ps early) to 598.0 ps, and the registers of one group spread by up to 60.8 ps, since the balance evens out group means, not the registers inside a group. Runs record `15_clock_spread_after_routing` finds why the spread grows from 73.6 ps after the tree to 103.9 ps on the routed block: the balance works on placement estimates, and a few long trunk nets, the clock port's net and the output of `u_gate_front` first, extract 35 to 45% below them, so their groups arrive up to 36 ps early. A balance on extracted parasitics in the ECO stage would even the group means; it is not built.
- 61,135 placed cells without taps against the planned 48,000: logic 44,336, hold 6,777, other repair 4,569, clock tree 3,933, port buffers 1,520 (`make clock-report`). The scan reorder took the hold cells from 8,545 to 6,777.
- Hold inside the block is thin, +1.8 ps at FF and +3.4 ps at SS; the integration notes say how a flat miss at the chip is repaired.
- Mutant 108 survives: it delays the last layer-0 grid write of a cell-symbol until the next grid clock edge, which no port shows. The specification states the rule at the macro clock pins, but sign-off's design check fails a bench that reaches inside the design, so the bench does not check it.
- M6 is not widened over the west region; the west region holds 2.42% against 3% at the planned feed points (in run 06 and in the release build), and the plan and review finding R8 say so.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and tclsh. Nothing is installed from a registry.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs two steps side by side: `signoff run signoff/rem.toml --only lock,design,bench,coverage,mutants`, and the flow through scan stitching with its checks (`make ci-flow`: unconstrained endpoints and unmatched constraints in every SDC, macros, supplies, floorplan and pin targets, and the scan shift simulation on the stitched database) followed by `signoff run --early` on that database. It prints a closing line of passed and failed steps.

| target | does |
|---|---|
| `make stack` | derives the M1 to M7 platform copy from the installed kit under `build/platform` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | the flow stages, each writing a database under `build/rem` and rerun only when its inputs' content changes; `final` also streams `build/rem/6_final.gds` |
| `make views` | hand-off views in `build/rem/views`: GDS, LEF abstract, netlists, SPEF per corner, late and early Liberty models per corner, SDC per mode |
| `make power-sources` | writes the planned M7 feed points of the routed grid into `signoff/rem.sources.toml` (generated, committed) |
| `make picture`, `make clock-picture` | the layout without fill and the clock tree over the floorplan, drawn from a database (`PICTURE_ODB`) |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/rem.toml` in full and the project's own checks below, with a closing count |
| `make ir` | static IR drop of the placed design at the planned feed points |
| `make bench` | lock, design and bench checks of sign-off |
| `make bench-other-positions` | the bench on a copy of the RTL at the other value of `POSITIONS` |

The project's own checks, each of which has a planted bad input under `tests/cases` and a `-faults` or `-fault` target that shows it failing:

| target | checks |
|---|---|
| `make four-state` | Icarus, four-state: every clock gate passes edges during `rst_n`, and no control output is unknown after both resets at their minimum lengths |
| `make scan-shift` | traces the 17 chains in the final database and shifts a random pattern through all of them in Icarus on the netlist |
| `make gds-layers` | no shape above M7, and no unknown layer, in the final GDS |
| `make strap-share` | supply straps take at most 30% of the M6 and M7 tracks, over the core, the west region and the macro field |
| `make slvt-share` | SLVT cells are at most 35% of the placed standard cells |
| `make clock-report` | at SS and FF on extracted parasitics (its own extraction, or `SPEF_SLOW` and `SPEF_FAST`): arrivals by tree group, the port-register window, macro offsets, hold and setup, and the placed cells by class against the planned 48,000; fails on a port register outside its window |
| `make views-checks` | builds the views, then `lef-check` (the abstract's size, pins by edge and layer, nothing above M7) and `model-check` (the Liberty model's port slacks and clock latency against the block's own timing at SS and FF, within 5 ps) |
| `make idle-power` | standard-cell power of the idle run at most 15% of the workload run, both from sign-off's power check |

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
