name,figure,value
maracaibo_rc,bench_coefficients_per_cycle,1.934
maracaibo_rc,bench_decision_latency_cycles,155
maracaibo_rc,bench_load_end_ns,49235
maracaibo_rc,bench_load_start_ns,1394
maracaibo_rc,bench_window_end_ns,10805
maracaibo_rc,bench_window_start_ns,1395
maracaibo_rc,cell_area_um2,8069.77
maracaibo_rc,core_area_um2,21157.3
maracaibo_rc,die_area_um2,22458.6
maracaibo_rc,excepted_endpoints,812
maracaibo_rc,exceptions,14
maracaibo_rc,hold_slack_ns,0.012001
maracaibo_rc,max_delays_ns,0.941
maracaibo_rc,period_ns,0.941
maracaibo_rc,power_mw,23.989
maracaibo_rc,setup_slack_ns,0.059684
maracaibo_rc,synth_cells,53963
maracaibo_rc,timed_endpoints,34118
maracaibo_rc,wire_length_um,274240
maracaibo_rc_fast,bench_coefficients_per_cycle,1.934
maracaibo_rc_fast,bench_decision_latency_cycles,155
maracaibo_rc_fast,bench_load_end_ns,45625
maracaibo_rc_fast,bench_load_start_ns,1394
maracaibo_rc_fast,bench_window_end_ns,10095
maracaibo_rc_fast,bench_window_start_ns,1395
maracaibo_rc_fast,cell_area_um2,8069.77
maracaibo_rc_fast,core_area_um2,21157.3
maracaibo_rc_fast,die_area_um2,22458.6
maracaibo_rc_fast,excepted_endpoints,812
maracaibo_rc_fast,exceptions,14
maracaibo_rc_fast,hold_slack_ns,0.012001
maracaibo_rc_fast,max_delays_ns,0.87
maracaibo_rc_fast,period_ns,0.87
maracaibo_rc_fast,power_mw,25.8606
maracaibo_rc_fast,setup_slack_ns,0.020009
maracaibo_rc_fast,synth_cells,53963
maracaibo_rc_fast,timed_endpoints,34118
maracaibo_rc_fast,wire_length_um,274240
