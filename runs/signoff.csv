name,figure,value
crake_mer,bench_bist_core_cycles,10313
crake_mer,bench_core_cycles_per_cell,1.913
crake_mer,bench_traffic_end_ns,4.80366e+06
crake_mer,bench_traffic_start_ns,2.31848e+06
crake_mer,cell_area_um2,829823
crake_mer,core_area_um2,6.92153e+06
crake_mer,die_area_um2,1.16767e+07
crake_mer,excepted_endpoints,61068
crake_mer,exceptions,39
crake_mer,hold_slack_ns,0.02583
crake_mer,max_delays_ns,286.285
crake_mer,period_ns,9.943
crake_mer,power_mw,53.1827
crake_mer,setup_slack_ns,0.157273
crake_mer,synth_cells,49584
crake_mer,timed_endpoints,77058
crake_mer,wire_length_um,3.35774e+06
crake_mer_eco1,bench_bist_core_cycles,10313
crake_mer_eco1,bench_core_cycles_per_cell,1.913
crake_mer_eco1,bench_traffic_end_ns,4.80366e+06
crake_mer_eco1,bench_traffic_start_ns,2.31848e+06
crake_mer_eco1,cell_area_um2,869689
crake_mer_eco1,core_area_um2,6.92153e+06
crake_mer_eco1,die_area_um2,1.16767e+07
crake_mer_eco1,excepted_endpoints,60795
crake_mer_eco1,exceptions,41
crake_mer_eco1,hold_slack_ns,0.024441
crake_mer_eco1,max_delays_ns,286.285
crake_mer_eco1,moved_not_resized,-3
crake_mer_eco1,period_ns,9.943
crake_mer_eco1,power_mw,54.1054
crake_mer_eco1,setup_slack_ns,0.102378
crake_mer_eco1,synth_cells,50490
crake_mer_eco1,timed_endpoints,76958
crake_mer_eco1,wire_length_um,3.31073e+06
