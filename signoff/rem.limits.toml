# Caminha-REM, level rem: limits from the specification

kind = "block"
kit = "asap7"

# about 48,000 placed cells planned; the size check allows synthesis 1.5 times that
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# power, the idle share and static IR drop at the corner of the targets: SS, 0.63 V, 100 C
[power]
corner = "SS"

# macro power at one access per cycle, for power and static IR drop
[power.macro_mw]
fakeram_256x128 = 1.8
fakeram7_128x64 = 0.9

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# port budgets, functional mode
[[timing.port]]
name = ["sym*", "pil_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# port budgets, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# the 18 grid and table macros stay at full size
[[goal]]
figure = "macro_area_um2"
min = 23190.0

# positions per cycle: 8 planned, 4 to 8 accepted
[[goal]]
figure = "bench_positions"
min = 4.0
max = 8.0

# throughput: a cell-symbol enters and leaves in at most 440 cycles each at 8 positions per cycle,
# in proportion at fewer positions
[[goal]]
figure = "symbol_in_cycles_at_8_positions"
value = "bench_symbol_in_cycles * bench_positions / 8"
max = 440.0

[[goal]]
figure = "symbol_out_cycles_at_8_positions"
value = "bench_symbol_out_cycles * bench_positions / 8"
max = 440.0

[[goal]]
figure = "bench_start_latency_cycles"
max = 6.0

# outline fixed at RTL freeze: die 325.080 x 203.040 um, core 320.760 x 198.720 um,
# 1.6:1 at 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 66004.0
max = 66004.5
