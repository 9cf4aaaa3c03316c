name,figure,value
rem,bench_idle_from_ns,3908.37
rem,bench_idle_to_ns,9828.37
rem,bench_positions,4
rem,bench_start_latency_cycles,2
rem,bench_symbol_in_cycles,821
rem,bench_symbol_out_cycles,819
rem,bench_workload_from_ns,0.001
rem,cell_area_um2,9853.32
rem,core_area_um2,63741.4
rem,die_area_um2,66004.2
rem,excepted_endpoints,336
rem,exceptions,10
rem,hold_slack_ns,0.006986
rem,max_delays_ns,0.943
rem,period_ns,0.943
rem,power_mw,94.9982
rem,setup_slack_ns,0.00176
rem,symbol_in_cycles_at_8_positions,410.5
rem,symbol_out_cycles_at_8_positions,409.5
rem,synth_cells,47686
rem,timed_endpoints,64534
rem,wire_length_um,858261
