name,figure,value
dfse,bench_latency_cycles,617
dfse,bench_symbols_per_cycle,56.521
dfse,cell_area_um2,8386.94
dfse,core_area_um2,408587
dfse,die_area_um2,411431
dfse,excepted_endpoints,2028
dfse,exceptions,34
dfse,hold_slack_ns,0.003532
dfse,max_delays_ns,1
dfse,period_ns,1
dfse,power_mw,620.741
dfse,setup_slack_ns,0.002591
dfse,synth_cells,27144
dfse,timed_endpoints,42270
dfse,wire_length_um,1.9001e+06
dfse_tile,bench_latency_cycles,617
dfse_tile,bench_symbols_per_cycle,56.521
dfse_tile,cell_area_um2,11375.3
dfse_tile,core_area_um2,17253.4
dfse_tile,die_area_um2,17859.9
dfse_tile,excepted_endpoints,0
dfse_tile,exceptions,4
dfse_tile,hold_slack_ns,0.005131
dfse_tile,period_ns,1
dfse_tile,power_mw,34.7114
dfse_tile,setup_slack_ns,0.011397
dfse_tile,synth_cells,85446
dfse_tile,timed_endpoints,27026
dfse_tile,wire_length_um,418441
