name,figure,value
koloa_thp,bench_cycles_per_vector,8
koloa_thp,bench_mbist_cycles,97350
koloa_thp,bench_set_cycles,37066
koloa_thp,cell_area_um2,898130
koloa_thp,core_area_um2,2.64793e+06
koloa_thp,die_area_um2,2.79121e+06
koloa_thp,excepted_endpoints,252
koloa_thp,exceptions,12
koloa_thp,hold_slack_ns,0.037977
koloa_thp,max_delays_ns,7.142
koloa_thp,period_ns,7.142
koloa_thp,power_mw,38.3342
koloa_thp,setup_slack_ns,1.06492
koloa_thp,synth_cells,42009
koloa_thp,timed_endpoints,45999
koloa_thp,wire_length_um,2.86889e+06
koloa_thp_160,bench_cycles_per_vector,8
koloa_thp_160,bench_mbist_cycles,97350
koloa_thp_160,bench_set_cycles,37066
koloa_thp_160,cell_area_um2,898130
koloa_thp_160,core_area_um2,2.64793e+06
koloa_thp_160,die_area_um2,2.79121e+06
koloa_thp_160,excepted_endpoints,252
koloa_thp_160,exceptions,12
koloa_thp_160,hold_slack_ns,0.037977
koloa_thp_160,max_delays_ns,6.25
koloa_thp_160,period_ns,6.25
koloa_thp_160,power_mw,43.4491
koloa_thp_160,setup_slack_ns,0.172924
koloa_thp_160,synth_cells,42009
koloa_thp_160,timed_endpoints,45999
koloa_thp_160,wire_length_um,2.86889e+06
koloa_thp_sq,bench_cycles_per_vector,8
koloa_thp_sq,bench_mbist_cycles,97350
koloa_thp_sq,bench_set_cycles,37066
koloa_thp_sq,cell_area_um2,864767
koloa_thp_sq,core_area_um2,2.22254e+06
koloa_thp_sq,die_area_um2,2.35211e+06
koloa_thp_sq,excepted_endpoints,252
koloa_thp_sq,exceptions,12
koloa_thp_sq,hold_slack_ns,0.041283
koloa_thp_sq,max_delays_ns,7.142
koloa_thp_sq,period_ns,7.142
koloa_thp_sq,power_mw,38.1304
koloa_thp_sq,setup_slack_ns,0.699043
koloa_thp_sq,synth_cells,41128
koloa_thp_sq,timed_endpoints,45999
koloa_thp_sq,wire_length_um,2.80221e+06
