# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed pilot of runs record `08_pilot_route_and_eco` drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/clock_tree.png` draws the clock tree of the committed flow over the floorplan (`make clock-picture`).

**The design is not signed off.** The last full sign-off run is the first full pass (runs record `06_first_full_pass`, commit 25b8b85). Since then the clock tree has been rebuilt by a balance step of its own, every port has a buffer, and hold is repaired after the tree and, as a script, after routing (runs records `07_clock_tree_balance` and `08_pilot_route_and_eco`). The committed flow has been taken to global routing; its detailed route and a full sign-off run of it are still to come. What still fails stands in `signoff/pending` with its figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | met in both modes at every corner, extracted (sign-off) | `08_pilot_route_and_eco` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | **-53 ps** at SS, -50 ps at FF, 805 to 990 of 31,619 endpoints, before the hold ECO (sign-off, pending) | `08_pilot_route_and_eco` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | 56.1 ps at SS, 34.9 ps at FF (placement estimates) | `07_clock_tree_balance` |
| port registers near the mean clock arrival | 47 ps | committed tree 28.4 ps at SS, 15.2 ps at FF (placement estimates); routed pilot **51.6 ps** at SS on 5 of 2,043 (sign-off, pending; 84 ps on 313 in run 06) | `07_clock_tree_balance`, `08_pilot_route_and_eco` |
| clock-pin slew at TT | 60 ps | **81.6 ps** on 5 pins (sign-off, pending; 85 ps on 6 pins in run 06) | `08_pilot_route_and_eco` |
| placed cells | about 48,000 | **70,640** standard cells without taps after the tree and its repair, 16,759 of them hold buffers | `07_clock_tree_balance` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `06_first_full_pass` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `06_first_full_pass` |
| start latency | <= 6 cycles | 2 | `06_first_full_pass` |
| SLVT share of placed cells | <= 35% | 7.5% (`make slvt-share`) | `06_first_full_pass` |
| static IR drop per rail | <= 3% | VDD 2.38%, VSS 2.82% (west region 2.42%), sign-off ir fed at the planned M7 feed points, workload activity, on the routed database of run 06 | `06_first_full_pass`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `06_first_full_pass` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `06_first_full_pass` |
| idle standard-cell power | <= 15% of full load | **15.17%**, 3.406 of 22.45 mW at TT over the quiet part of the idle run (pending) | `04_bench_and_mutants`, on the database of run 06 |
| DRC, LVS, routing | clean | clean | `06_first_full_pass` |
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

Closed since the first full pass: every port has its buffer (the pilot's sign-off finds nothing under the old row), the clock tree is balanced group by group (spread 177 to 56 ps at SS, 108 to 35 ps at FF), the port registers sit inside their window before routing, the idle power is measured over the quiet part of the idle run, the sign-off IR drop is fed at the planned feed points, and the mutant that the old record called 30 is killed. Open, in order of the next work:

- The committed flow has not been routed to the end: its detailed route was stopped after 17 iterations (196 markers after the 16th, 1,078 after the 17th). A full `make signoff` of it is the next run.
- Hold. The hold ECO (`flow/eco.tcl`) repairs the routed pilot to +5 ps, but the router then stops with DRT-1231 at the start of its first iteration, and a second call in the same session starts again from no wiring (runs record `08_pilot_route_and_eco`). `ECO_HOLD=0` leaves hold to sign-off until the ECO routing runs in a session of its own.
- 16,759 hold buffers after the tree, 5,377 of them on the stream inputs and about 10,700 behind flops and inverters, mostly scan hops between flops on different clock leaves. Chains ordered by clock leaf and a shorter insertion delay are the next steps (runs record `07_clock_tree_balance`).
- In the routed pilot, 5 clock pins have 81.6 ps of slew at TT (60 ps allowed), 5 port registers behind `tx3_tready` lie 51.6 ps from the mean at SS (47 ps allowed), and 7 data pins are over the 320 ps slew limit at SS. The committed tree is still to be judged on these.
- Idle power is 15.17% on the database of run 06; the new tree keeps its delay chains behind the root gates and is still to be measured.
- The timing model is optimistic by up to 65 ps of hold against the block (`make model-check`), because `write_timing_model` carries no OCV (doc/integration.rst).
- Mutants 97 and 108 still survive: one only delays the last grid write of a cell-symbol by a clock edge, the other keeps the front gate open in idle, which only power shows (runs record `04_bench_and_mutants`).
- M6 is not widened over the west region; the west region holds 2.42% against 3% at the planned feed points, and the plan and review finding R8 now say so.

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
