name,figure,value
ssw_engine,bench_crossing_latency_max,18
ssw_engine,bench_crossing_latency_min,18
ssw_engine,bench_crossings_in_flight,4
ssw_engine,bench_cycles,6983
ssw_engine,bench_samples_per_cycle,8
ssw_engine,bench_wedge_latency_max,4
ssw_engine,bench_wedge_latency_min,4
ssw_engine,cell_area_um2,551102
ssw_engine,core_area_um2,2.39503e+06
ssw_engine,crossing_latency_spread,0
ssw_engine,die_area_um2,2.46402e+06
ssw_engine,excepted_endpoints,9448
ssw_engine,exceptions,8
ssw_engine,hold_slack_ns,0.033602
ssw_engine,max_delays_ns,5
ssw_engine,outline_aspect,1.50059
ssw_engine,period_ns,8.51
ssw_engine,power_mw,28.1198
ssw_engine,setup_slack_ns,0.722451
ssw_engine,synth_cells,26136
ssw_engine,timed_endpoints,37274
ssw_engine,wedge_latency_spread,0
ssw_engine,wire_length_um,1.8608e+06
ssw_engine_eco,bench_crossing_latency_max,18
ssw_engine_eco,bench_crossing_latency_min,18
ssw_engine_eco,bench_crossings_in_flight,4
ssw_engine_eco,bench_cycles,6983
ssw_engine_eco,bench_samples_per_cycle,8
ssw_engine_eco,bench_wedge_latency_max,4
ssw_engine_eco,bench_wedge_latency_min,4
ssw_engine_eco,cell_area_um2,552320
ssw_engine_eco,core_area_um2,2.39503e+06
ssw_engine_eco,crossing_latency_spread,0
ssw_engine_eco,die_area_um2,2.46402e+06
ssw_engine_eco,excepted_endpoints,9480
ssw_engine_eco,exceptions,8
ssw_engine_eco,hold_slack_ns,0.0336
ssw_engine_eco,max_delays_ns,5
ssw_engine_eco,outline_aspect,1.50059
ssw_engine_eco,period_ns,8.51
ssw_engine_eco,power_mw,28.1719
ssw_engine_eco,setup_slack_ns,0.720727
ssw_engine_eco,synth_cells,26140
ssw_engine_eco,timed_endpoints,37346
ssw_engine_eco,wedge_latency_spread,0
ssw_engine_eco,wire_length_um,1.87279e+06
