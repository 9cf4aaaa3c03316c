# Caminha-REM

Caminha-REM is the resource-element mapper and grid assembler of a 5G distributed-unit SoC. It takes allocation descriptors, the modulated symbols of four layers and the pilot values, builds the frequency-domain grid of each cell-symbol in SRAM, and streams it to the four transforms. One instance serves sixteen 100 MHz cells at 30 kHz spacing. The block is implemented on ASAP7 with the metal stack cut at M7, at 1.06 GHz, with about 48,000 placed cells and 18 SRAM macros.

![placed design](runs/placed.png)

The figures below come from commit ec7f093 (runs records `03_placement` and `04_bench_and_mutants`). The design is not signed off: no run has yet reached the clock tree, routing or GDS.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, slack >= 0 | +47 ps setup after detailed placement, ideal clocks | `03_placement` |
| hold at FF | slack >= 0 | -16 ps before the clock tree (macro inputs, repaired after the tree) | `03_placement` |
| placed cells | about 48,000 | 49,438 (no taps) | `03_placement` |
| positions per cycle | 4 to 8 | 4 | `01_trial_synthesis` |
| cell-symbol in, at 8 positions | <= 440 cycles | 821 x 4 / 8 = 410.5 | `04_bench_and_mutants` |
| cell-symbol out, at 8 positions | <= 440 cycles | 819 x 4 / 8 = 409.5 | `04_bench_and_mutants` |
| start latency | <= 6 cycles | 2 | `04_bench_and_mutants` |
| SLVT share of placed cells | <= 35% | 6.6% | `03_placement` |
| static IR drop per rail | <= 3% | 2.39% (VSS at SS), estimate with default activity | `03_placement` |
| strap share of M6 and M7 tracks | <= 30% | M6 14.3%, M7 25.5% west and 14.8% field, from the placed grid | `03_placement` |
| starting utilization, aspect | 48%, 1.6:1 | 48.0%, 1.617:1 (321.2 x 198.7 um core) | `03_placement` |
| idle standard-cell power | <= 15% of full load | not measured yet | |
| no shape above M7 in the GDS | none | no GDS yet | |

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the full-size RTL at 4 positions, the reference model and the testbench with eleven runs, which pass the bench and mutants checks of sign-off, the constraints for `func` and `shift`, and the flow through detailed placement with setup met at SS before the clock tree.

Open: scan stitching, the clock tree, hold repair, routing, antenna repair, fill, GDS, the full sign-off run in both modes, the own checks of the first full pass (scan shift simulation, four-state simulation, GDS layers, strap share from the routed block, SLVT share, idle power), coverage, M6 widening over the west region, and three surviving mutants that change only clock-gate timing (runs record `04_bench_and_mutants`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and tclsh. Nothing is installed from a registry.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rem.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (`make ci-flow`), and `signoff run --early` on the placed database. It prints a closing line of passed and failed steps.

| target | does |
|---|---|
| `make stack` | derives the M1 to M7 platform copy from the installed kit under `build/platform` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each writing a database under `build/rem` and rerun only when its inputs' content changes |
| `make ir` | static IR drop and strap share of the placed design |
| `make bench` | lock, design and bench checks of sign-off |
| `make bench-other-positions` | the bench on a copy of the RTL at the other value of `POSITIONS` |
| `make signoff` | the whole sign-off run |

`NUM_CORES` sets the thread count of every tool (default 8). It is part of each stage's inputs, so changing it reruns the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `rem_top` |
| `sim/` | simulation models of the two macros |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode |
| `flow/` | stack script, ORFS configuration and the flow's own Tcl stages and checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and design review |
| `runs/` | run records and the table of runs |
