name,figure,value
maracaibo_rc,bench_coefficients_per_cycle,1.934
maracaibo_rc,bench_decision_latency_cycles,155
maracaibo_rc,bench_load_end_ns,49235
maracaibo_rc,bench_load_start_ns,1394
maracaibo_rc,bench_window_end_ns,10805
maracaibo_rc,bench_window_start_ns,1395
maracaibo_rc,cell_area_um2,8004.94
maracaibo_rc,core_area_um2,21157.3
maracaibo_rc,die_area_um2,22458.6
maracaibo_rc,excepted_endpoints,812
maracaibo_rc,exceptions,14
maracaibo_rc,hold_slack_ns,0.014016
maracaibo_rc,max_delays_ns,0.941
maracaibo_rc,period_ns,0.941
maracaibo_rc,power_mw,23.7818
maracaibo_rc,setup_slack_ns,0.020261
maracaibo_rc,synth_cells,54242
maracaibo_rc,timed_endpoints,33964
maracaibo_rc,wire_length_um,271743
maracaibo_rc-eco1,bench_coefficients_per_cycle,1.934
maracaibo_rc-eco1,bench_decision_latency_cycles,155
maracaibo_rc-eco1,bench_load_end_ns,49235
maracaibo_rc-eco1,bench_load_start_ns,1394
maracaibo_rc-eco1,bench_window_end_ns,10805
maracaibo_rc-eco1,bench_window_start_ns,1395
maracaibo_rc-eco1,cell_area_um2,8004.94
maracaibo_rc-eco1,core_area_um2,21157.3
maracaibo_rc-eco1,die_area_um2,22458.6
maracaibo_rc-eco1,excepted_endpoints,812
maracaibo_rc-eco1,exceptions,14
maracaibo_rc-eco1,hold_slack_ns,0.014056
maracaibo_rc-eco1,max_delays_ns,0.941
maracaibo_rc-eco1,period_ns,0.941
maracaibo_rc-eco1,power_mw,23.7832
maracaibo_rc-eco1,setup_slack_ns,0.020257
maracaibo_rc-eco1,synth_cells,54096
maracaibo_rc-eco1,timed_endpoints,33964
maracaibo_rc-eco1,wire_length_um,272171
