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
rem_eco1,bench_idle_from_ns,3908.37
rem_eco1,bench_idle_to_ns,9828.37
rem_eco1,bench_positions,4
rem_eco1,bench_start_latency_cycles,2
rem_eco1,bench_symbol_in_cycles,821
rem_eco1,bench_symbol_out_cycles,819
rem_eco1,bench_workload_from_ns,0.001
rem_eco1,cell_area_um2,9877.7
rem_eco1,core_area_um2,63741.4
rem_eco1,die_area_um2,66004.2
rem_eco1,excepted_endpoints,336
rem_eco1,exceptions,10
rem_eco1,hold_slack_ns,0.007502
rem_eco1,max_delays_ns,0.943
rem_eco1,period_ns,0.943
rem_eco1,power_mw,95.0099
rem_eco1,setup_slack_ns,0.001314
rem_eco1,symbol_in_cycles_at_8_positions,410.5
rem_eco1,symbol_out_cycles_at_8_positions,409.5
rem_eco1,synth_cells,48201
rem_eco1,timed_endpoints,64612
rem_eco1,wire_length_um,860277
