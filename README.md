# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with 18 SRAM macros.

![routed design](runs/routed.png)

**The design is not signed off.** The first full pass (runs record `06_first_full_pass`) has taken it to GDS and through the whole sign-off run; every miss is listed in `signoff/pending` with its figure. The figures below come from that run unless the table names another.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT and FF, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | +3.5 ps worst, both modes, extracted | `06_first_full_pass` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | **-104 ps** at SS, -78 ps at FF, about 1,000 endpoints (pending) | `06_first_full_pass` |
| port registers near the mean clock arrival | 47 ps | **84 ps** at SS, 313 of 2,043 registers over (pending) | `06_first_full_pass` |
| clock-pin slew at TT | 60 ps | **85 ps** on 6 pins (pending) | `06_first_full_pass` |
| placed cells | about 48,000 | **74,335** standard cells, fill and taps aside (14,825 hold buffers) | `06_first_full_pass` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `06_first_full_pass` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `06_first_full_pass` |
| start latency | <= 6 cycles | 2 | `06_first_full_pass` |
| SLVT share of placed cells | <= 35% | 7.5% (`make slvt-share`) | `06_first_full_pass` |
| static IR drop per rail | <= 3% | 0.76% (5.3 mV), sign-off ir check fed at the block's M7 supply pins (the planned feed points are not yet in `signoff/rem.toml`) | `06_first_full_pass` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 17.2% (25.6% west, 14.7% field), routed block (`make strap-share`) | `06_first_full_pass` |
| no shape above M7 in the GDS | none | none, 38 layers (`make gds-layers`) | `06_first_full_pass` |
| idle standard-cell power | <= 15% of full load | **24.75%**, 5.556 of 22.45 mW at TT (pending; the idle run ends with traffic) | `06_first_full_pass` |
| DRC, LVS, routing | clean | clean | `06_first_full_pass` |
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

The sign-off run ended `SIGNOFF FAIL` with 25 checks passed and three failed: slack (hold), clocks (port-register window and clock slew) and electrical (13 unbuffered register-port inputs). Each stands in `signoff/pending` with its figure, together with the idle-power check. In order of the next work:

- The clock tree spreads 108 ps at FF across gated branches, which cost 14,825 hold buffers after the tree and still leaves hold misses after routing; the port registers must sit within 47 ps of the mean. A better balanced tree comes before any hold repair after routing, which `flow/eco.tcl` does not yet do.
- The flow buffers no input port, so 13 register-port inputs meet logic directly.
- The idle run of the testbench ends with a cell-symbol of traffic, which the power check averages in; a power window around its quiet part is needed before the 24.75% measures the specification's idle.
- The placed design holds 74,335 standard cells against about 48,000 planned, mostly hold buffers.
- Three surviving mutants change only clock-gate timing (runs record `04_bench_and_mutants`).
- M6 is not widened over the west region (pdngen limit); the strap share and the IR drop pass without it. The sign-off ir check feeds the grid at the block's supply pins; the planned feed points that `flow/pdn.tcl` writes to `build/rem/power_sources.toml` are not yet given to it as `[power] sources`.
- The locked limits set `cells = 96000`, twice the planned size, so the size check would pass a synthesized netlist of up to 144,000 cells.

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
| `make clock-report` | utilization, and insertion delay and skew of every register and macro clock pin at both corners |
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
