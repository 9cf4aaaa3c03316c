# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed block of runs record `09_hold_cells` drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/clock_tree.png` draws its clock tree over the floorplan (`make clock-picture`).

**The design is not signed off.** The last full sign-off run is runs record `09_hold_cells`: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on the flow of commit 3a15416, taken through `make final` from the balanced clock tree with hold repair on HB4 delay cells and without a hold ECO. Sign-off ended `SIGNOFF FAIL rem (not signed off): 25 passed; failed: clocks, electrical; open: slack`. Electrical and the port-register window failed only because their pending rows had nothing left under them; those rows are removed. Still open: hold on 42 to 45 endpoints (up to 17 ps), clock-pin slew on 3 pins, idle power at 15.40% and the timing model (`signoff/pending`). Release 1.0 has not been cut.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | met in both modes at every corner, +7.9 ps (sign-off) | `09_hold_cells` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | **-17.0 ps** at SS, -9.9 ps at TT and FF, 42 to 45 of 31,619 endpoints, no hold ECO (sign-off, pending) | `09_hold_cells` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | 88.3 ps at SS, 53.0 ps at FF (extracted, `make clock-report`) | `09_hold_cells` |
| port registers near the mean clock arrival | 47 ps | within the window at every corner (sign-off); worst 45.0 ps at SS, 21.7 ps at FF (`make clock-report`) | `09_hold_cells` |
| clock-pin slew at TT | 60 ps | **67.6 ps** on 3 of 14,537 pins (sign-off, pending) | `09_hold_cells` |
| placed cells | about 48,000 | **62,109** standard cells without taps, 8,172 of them hold cells (`make clock-report`) | `09_hold_cells` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `06_first_full_pass` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `06_first_full_pass` |
| start latency | <= 6 cycles | 2 | `06_first_full_pass` |
| SLVT share of placed cells | <= 35% | 8.9% (`make slvt-share`) | `09_hold_cells` |
| static IR drop per rail | <= 3% | VDD 2.33%, VSS 2.86%, sign-off ir fed at the planned M7 feed points, workload activity (west region 2.42% on run 06) | `09_hold_cells`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `09_hold_cells` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `09_hold_cells` |
| idle standard-cell power | <= 15% of full load | **15.40%**, 3.356 of 21.79 mW at TT over the quiet part of the idle run (pending) | `09_hold_cells` |
| DRC, LVS, routing | clean | clean (sign-off) | `09_hold_cells` |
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

Closed since the first full pass: every port has its buffer and data slew is met (sign-off finds nothing under either old row), every port register sits inside its window at every corner, the clock tree is balanced group by group, the committed flow routes with no marker, setup is met, hold misses fell from 969 to 1,258 endpoints at -104 ps to 42 to 45 at -17 ps, hold cells from 22,832 to 8,172, the sign-off IR drop is fed at the planned feed points, and the mutant that the old record called 30 is killed. Open, in order of the next work:

- Hold, -17.0 ps at SS on 42 to 45 endpoints. The hold ECO repairs them to +5.1 ps on the extracted database (flow constraints; 100 cells new or moved), but its router stops with DRT-1231 (a pin without access point) on registers that the ECO did not touch, `u_csr.cfg1[1][318]` among them, on this block and on the pilot; clearing the wires around those pins only moved the stop to other registers two iterations later. `ECO_HOLD` therefore defaults to 0 (runs records `08_pilot_route_and_eco` and `09_hold_cells`). A full detailed route from the ECO's guides is the next attempt.
- Clock-pin slew 67.6 ps at TT on 3 pins (`u_grid3.write_done`), 60 ps allowed.
- 8,172 hold cells, about one on each scan hop and on each stream input: the input budgets count from the mean arrival with a minimum delay of zero, and the OCV split between the two clock paths alone needs about 17 ps at FF (runs record `09_hold_cells`). Chains ordered by clock leaf are the next step.
- The `clk` spread is 88.3 ps at SS on extraction against 56.1 ps estimated at placement; the group below `u_gate_front` arrives 27 ps ahead of the mean.
- Idle power 15.40%; on run 06 the trunk above the root gates and the ungated registers burned most of it.
- The timing model is optimistic by up to 51.9 ps of hold against the block (`make model-check`), because `write_timing_model` carries no OCV (doc/integration.rst).
- Mutants 97 and 108 still survive: one only delays the last grid write of a cell-symbol by a clock edge, the other keeps the front gate open in idle, which only power shows (runs record `04_bench_and_mutants`).
- M6 is not widened over the west region; the west region holds 2.42% against 3% at the planned feed points (run 06), and the plan and review finding R8 say so.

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
| `make views` | hand-off views in `build/rem/views`: GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC per mode |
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
