# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![layout without fill](runs/routed.png)

The picture is the routed block of runs record `10_delay_chains_and_eco` drawn without fill: macros in blue, standard cells in grey, clock-tree cells in orange, hold buffers in purple, pins in black. `runs/clock_tree.png` draws its clock tree over the floorplan (`make clock-picture`).

**The design is not signed off.** The last full sign-off run is runs record `10_delay_chains_and_eco`: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on the flow of commit 4da9089, taken from the balanced clock tree through the hold ECO and `make final`. Sign-off ended `SIGNOFF FAIL rem (not signed off): 26 passed; failed: slack, clocks`; both groups also name a pending row (hold, clock-pin slew) that has nothing left under it, and those rows are removed. Hold is met at every corner, the hold ECO routes the whole block again with no marker, and idle power passes at 14.11%. The HB1 delay chains of the balance came out later at SS after legalization than the balance estimated, which opened the `clk` spread to 143.7 ps at SS, put 373 port registers outside their window at SS and left setup at -17.0 ps on 22 stream-input paths. Release 1.0 has not been cut.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | **-17.0 ps** at SS in `func`, 22 of 31,653 endpoints (`tx2_tready` to `u_reader.g_layer[2].port_data[50]`), met at TT and FF (sign-off) | `10_delay_chains_and_eco` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | met in both modes at every corner (sign-off) | `10_delay_chains_and_eco` |
| spread of the `clk` register arrivals | about 60 ps at SS (closure plan) | **143.7 ps** at SS, 52.0 ps at FF (extracted, `make clock-report`) | `10_delay_chains_and_eco` |
| port registers near the mean clock arrival | 47 ps | **373 of 2,015 outside at SS**, worst +75.5 ps (`u_reader.g_layer[3].next_addr`, `tx3_tready`); inside at FF (`make clock-report`) | `10_delay_chains_and_eco` |
| clock-pin slew at TT | 60 ps | 44.1 ps worst (sign-off) | `10_delay_chains_and_eco` |
| placed cells | about 48,000 | **62,842** standard cells without taps, 8,895 of them hold cells (`make clock-report`) | `10_delay_chains_and_eco` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `06_first_full_pass` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `06_first_full_pass` |
| start latency | <= 6 cycles | 2 | `06_first_full_pass` |
| SLVT share of placed cells | <= 35% | 8.9% (`make slvt-share`) | `10_delay_chains_and_eco` |
| static IR drop per rail | <= 3% | VDD 2.36%, VSS 2.84%, sign-off ir fed at the planned M7 feed points, workload activity | `10_delay_chains_and_eco`, feed points of `signoff/rem.sources.toml` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `10_delay_chains_and_eco` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `10_delay_chains_and_eco` |
| idle standard-cell power | <= 15% of full load | 14.11%, 3.03 of 21.48 mW at TT over the quiet part of the idle run (`make idle-power`) | `10_delay_chains_and_eco` |
| DRC, LVS, routing | clean | clean (sign-off) | `10_delay_chains_and_eco` |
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

Closed since the first full pass: every port has its buffer and data slew is met, hold is met at every corner after the hold ECO (from 969 to 1,258 endpoints at -104 ps in run 06), the hold ECO routes with no marker by routing the whole block again from its guides, idle power is under its limit, the committed flow routes with no marker, the sign-off IR drop is fed at the planned feed points, and mutants 30 and 97 are killed. Open, in order of the next work:

- `clk` spread and port window at SS. The balance measured its HB1 chains stacked at one point, before legalization. Legalized, each element drives a few microns of wire, and an HB1xp67 then takes about 25 ps at SS instead of 19. On the chains of 13 to 15 elements in front of the inferred gates off the root, that made their registers up to 90 ps late at SS, and the setup miss at SS on the stream-ready inputs comes with it (runs record `10_delay_chains_and_eco`). The balance now legalizes after every pass; at global route that took the 99th percentile of the `clk` registers at SS from 705.3 to 668.7 ps and the latest from 736.6 to 676.9 ps, and setup from -9.6 to +0.7 ps. It has not been routed or signed off yet.
- The timing model: each corner now has a late model for setup and an early one for hold (`read_liberty -min`), the data inputs keep their driver's slew and the resets their capture tree. On the run 10 database `make model-check` is within 4.8 ps everywhere except at `tx0_tready` (-32.9 ps setup, +28.6 ps hold at SS), whose port buffer stands 116 um from its pin: `buffer_ports` skips a port that already meets a buffer, and global placement had put that one beside its logic (doc/integration.rst).
- 8,895 hold cells, about one on each scan hop and on each stream input: the input budgets count from the mean arrival with a minimum delay of zero, and the OCV split between the two clock paths alone needs about 17 ps at FF (runs record `09_hold_cells`). Chains ordered by clock leaf are the next step.
- Mutant 108 survives: it delays the last layer-0 grid write of a cell-symbol until the next grid clock edge, which no port shows. The specification states the rule at the macro clock pins, but sign-off's design check fails a bench that reaches inside the design, so the bench does not check it.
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
