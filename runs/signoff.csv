name,figure,value
koloa_thp,bench_cycles_per_vector,8
koloa_thp,bench_set_cycles,37066
koloa_thp,cell_area_um2,850250
koloa_thp,core_area_um2,2.64793e+06
koloa_thp,die_area_um2,2.79121e+06
koloa_thp,excepted_endpoints,170
koloa_thp,exceptions,10
koloa_thp,hold_slack_ns,0.022207
koloa_thp,max_delays_ns,7.142
koloa_thp,period_ns,7.142
koloa_thp,power_mw,40.5946
koloa_thp,setup_slack_ns,0.825313
koloa_thp,synth_cells,40155
koloa_thp,timed_endpoints,29602
koloa_thp,wire_length_um,2.31902e+06
koloa_thp_rev2,bench_cycles_per_vector,8
koloa_thp_rev2,bench_set_cycles,37066
koloa_thp_rev2,cell_area_um2,850250
koloa_thp_rev2,core_area_um2,2.64793e+06
koloa_thp_rev2,die_area_um2,2.79121e+06
koloa_thp_rev2,excepted_endpoints,170
koloa_thp_rev2,exceptions,10
koloa_thp_rev2,hold_slack_ns,0.022939
koloa_thp_rev2,max_delays_ns,7.142
koloa_thp_rev2,period_ns,7.142
koloa_thp_rev2,power_mw,40.5951
koloa_thp_rev2,setup_slack_ns,0.825313
koloa_thp_rev2,synth_cells,40133
koloa_thp_rev2,timed_endpoints,29606
koloa_thp_rev2,wire_length_um,2.32101e+06
