name,figure,value
rem,bench_positions,4
rem,bench_start_latency_cycles,2
rem,bench_symbol_in_cycles,821
rem,bench_symbol_out_cycles,819
rem,cell_area_um2,10879.6
rem,core_area_um2,63741.4
rem,die_area_um2,66004.2
rem,excepted_endpoints,336
rem,exceptions,10
rem,hold_slack_ns,-0.104383
rem,max_delays_ns,0.943
rem,period_ns,0.943
rem,power_mw,96.3947
rem,setup_slack_ns,0.003469
rem,symbol_in_cycles_at_8_positions,410.5
rem,symbol_out_cycles_at_8_positions,409.5
rem,synth_cells,47686
rem,timed_endpoints,64534
rem,wire_length_um,808743
