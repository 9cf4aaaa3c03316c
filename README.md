# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed block of release 1.0 drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/clock_tree.png` draws its clock tree over the floorplan (`make clock-picture`).

**Release 1.0 is commit 39e9493, and `rem` is signed off: `SIGNOFF PASS rem: 27 passed`.** The release record is runs record `12_release_1_0`. A clean clone of c2ee260 ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` end to end and missed setup by 1.0 ps at SS on one endpoint; the same clone, moved to 39e9493 (a threshold-voltage swap after the ECO and the early timing models; the stages up to the ECO byte-identical), ran `make signoff` again, which reran the swap, `final`, the views, sign-off and the own checks. Of the project's own checks, 8 pass and `views-checks` fails: the timing model is off by up to 39.9 ps at one port, `tx0_tready`. `signoff run --release` has not been run, since that item is open.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | +6.1 ps at SS, +103.5 ps at TT, +148.5 ps at FF in `func`; +315.4 ps at SS in `shift` (sign-off) | `12_release_1_0` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | +8.3 ps at SS, +13.0 ps at TT, +6.4 ps at FF, both modes (sign-off) | `12_release_1_0` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | **83.5 ps** at SS, 50.5 ps at FF (extracted, `make clock-report`) | `12_release_1_0` |
| port registers near the mean clock arrival | 47 ps | 35.8 ps worst at SS, 0 of 2,043 outside at any corner (sign-off) | `12_release_1_0` |
| clock-pin slew at TT | 60 ps | 49.7 ps worst (sign-off) | `12_release_1_0` |
| placed cells | about 48,000 | **62,401** standard cells without taps, 8,545 of them hold cells (`make clock-report`) | `12_release_1_0` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `12_release_1_0` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `12_release_1_0` |
| start latency | <= 6 cycles | 2 | `12_release_1_0` |
| SLVT share of placed cells | <= 35% | 8.9% (`make slvt-share`) | `12_release_1_0` |
| static IR drop per rail | <= 3% | VDD 2.31%, VSS 2.85%, sign-off ir fed at the planned M7 feed points, workload activity | `12_release_1_0`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `12_release_1_0` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `12_release_1_0` |
| idle standard-cell power | <= 15% of full load | 13.94%, 2.985 of 21.41 mW at TT over the quiet part of the idle run (`make idle-power`) | `12_release_1_0` |
| DRC, LVS, routing | clean | clean (sign-off) | `12_release_1_0` |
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

Closed since the first full pass: setup and hold at every corner and mode, the port-register window and clock-pin slew (sign-off), every port's buffer and data slew, idle power, the hold ECO's routing, the IR drop at the planned feed points, and mutants 30 and 97. Open, in order of the next work:

- The timing model at `tx0_tready`: -39.9 ps in setup and +33.7 ps in hold at SS against the block (`make model-check`, 4 misses; every other port group within 3.7 ps). Its port buffer stands 116 um from the pin: `buffer_ports` skips a port that already meets a buffer, and global placement had put that one beside its logic, so the pin carries 25.8 fF of wire. `flow/port_buffers.tcl` moves such buffers to their pins; it is not called by the release flow and has been judged at placement and global routing only (runs record `11_model_port_buffers_scan_order`).
- 62,401 placed cells against the planned 48,000, of which 8,545 are hold cells, most on scan hops between clock leaves. `flow/scan_reorder.tcl` regroups each chain by clock leaf after the tree; on a copy of the release run's tree it took the hold buffers to 6,535 at global routing, and with the port-buffer move the block routed with no marker in scratch. Not yet in the flow or signed off.
- The `clk` spread is 83.5 ps at SS against the plan's 60 ps; the port window, which is the limit, holds.
- Mutant 108 survives: it delays the last layer-0 grid write of a cell-symbol until the next grid clock edge, which no port shows. The specification states the rule at the macro clock pins, but sign-off's design check fails a bench that reaches inside the design, so the bench does not check it.
- M6 is not widened over the west region; the west region holds 2.42% against 3% at the planned feed points (run 06), and the plan and review finding R8 say so.
- `signoff run signoff/rem.toml --release` has not been run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and tclsh. Nothing is installed from a registry.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rem.toml --only lock,design,bench,coverage,mutants`, the flow through scan stitching with its checks (`make ci-flow`: unconstrained endpoints and unmatched constraints in every SDC, macros, supplies, floorplan and pin targets, and the scan shift simulation on the stitched database), and `signoff run --early` on that database. It prints a closing line of passed and failed steps.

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
