name,figure,value
crake_mer,bench_bist_core_cycles,10313
crake_mer,bench_core_cycles_per_cell,1.913
crake_mer,bench_traffic_end_ns,4.80366e+06
crake_mer,bench_traffic_start_ns,2.31848e+06
crake_mer,cell_area_um2,826109
crake_mer,core_area_um2,6.92153e+06
crake_mer,die_area_um2,1.16767e+07
crake_mer,excepted_endpoints,60724
crake_mer,exceptions,39
crake_mer,hold_slack_ns,0.030863
crake_mer,max_delays_ns,286.285
crake_mer,period_ns,9.943
crake_mer,power_mw,53.9437
crake_mer,setup_slack_ns,0.095029
crake_mer,synth_cells,49608
crake_mer,timed_endpoints,76785
crake_mer,wire_length_um,3.18278e+06
