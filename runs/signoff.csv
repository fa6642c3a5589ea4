name,figure,value
ssw_engine,bench_crossing_latency_max,18
ssw_engine,bench_crossing_latency_min,18
ssw_engine,bench_crossings_in_flight,4
ssw_engine,bench_cycles,6983
ssw_engine,bench_samples_per_cycle,8
ssw_engine,bench_wedge_latency_max,4
ssw_engine,bench_wedge_latency_min,4
ssw_engine,cell_area_um2,552256
ssw_engine,core_area_um2,2.39503e+06
ssw_engine,crossing_latency_spread,0
ssw_engine,die_area_um2,2.46402e+06
ssw_engine,excepted_endpoints,9452
ssw_engine,exceptions,8
ssw_engine,hold_slack_ns,0.026211
ssw_engine,max_delays_ns,5
ssw_engine,outline_aspect,1.50059
ssw_engine,period_ns,8.51
ssw_engine,power_mw,28.0047
ssw_engine,setup_slack_ns,1.08847
ssw_engine,synth_cells,26008
ssw_engine,timed_endpoints,37283
ssw_engine,wedge_latency_spread,0
ssw_engine,wire_length_um,1.85787e+06
ssw_engine_b,bench_crossing_latency_max,18
ssw_engine_b,bench_crossing_latency_min,18
ssw_engine_b,bench_crossings_in_flight,4
ssw_engine_b,bench_cycles,6983
ssw_engine_b,bench_restart_offsets,6
ssw_engine_b,bench_samples_per_cycle,8
ssw_engine_b,bench_wedge_latency_max,4
ssw_engine_b,bench_wedge_latency_min,4
ssw_engine_b,cell_area_um2,552256
ssw_engine_b,core_area_um2,2.39503e+06
ssw_engine_b,crossing_latency_spread,0
ssw_engine_b,die_area_um2,2.46402e+06
ssw_engine_b,excepted_endpoints,9452
ssw_engine_b,exceptions,8
ssw_engine_b,hold_slack_ns,0.026211
ssw_engine_b,max_delays_ns,5
ssw_engine_b,outline_aspect,1.50059
ssw_engine_b,period_ns,8.51
ssw_engine_b,power_mw,28.0047
ssw_engine_b,setup_slack_ns,1.08847
ssw_engine_b,synth_cells,26008
ssw_engine_b,timed_endpoints,37283
ssw_engine_b,wedge_latency_spread,0
ssw_engine_b,wire_length_um,1.85787e+06
ssw_engine_compact,bench_crossing_latency_max,18
ssw_engine_compact,bench_crossing_latency_min,18
ssw_engine_compact,bench_crossings_in_flight,4
ssw_engine_compact,bench_cycles,6983
ssw_engine_compact,bench_samples_per_cycle,8
ssw_engine_compact,bench_wedge_latency_max,4
ssw_engine_compact,bench_wedge_latency_min,4
ssw_engine_compact,cell_area_um2,555137
ssw_engine_compact,core_area_um2,1.83948e+06
ssw_engine_compact,crossing_latency_spread,0
ssw_engine_compact,die_area_um2,1.89999e+06
ssw_engine_compact,excepted_endpoints,9452
ssw_engine_compact,exceptions,8
ssw_engine_compact,hold_slack_ns,0.031627
ssw_engine_compact,max_delays_ns,5
ssw_engine_compact,outline_aspect,1.49739
ssw_engine_compact,period_ns,8.51
ssw_engine_compact,power_mw,28.4341
ssw_engine_compact,setup_slack_ns,0.682295
ssw_engine_compact,synth_cells,26008
ssw_engine_compact,timed_endpoints,37283
ssw_engine_compact,wedge_latency_spread,0
ssw_engine_compact,wire_length_um,1.83547e+06
ssw_engine_compact_eco,bench_crossing_latency_max,18
ssw_engine_compact_eco,bench_crossing_latency_min,18
ssw_engine_compact_eco,bench_crossings_in_flight,4
ssw_engine_compact_eco,bench_cycles,6983
ssw_engine_compact_eco,bench_samples_per_cycle,8
ssw_engine_compact_eco,bench_wedge_latency_max,4
ssw_engine_compact_eco,bench_wedge_latency_min,4
ssw_engine_compact_eco,cell_area_um2,556442
ssw_engine_compact_eco,core_area_um2,1.83948e+06
ssw_engine_compact_eco,crossing_latency_spread,0
ssw_engine_compact_eco,die_area_um2,1.89999e+06
ssw_engine_compact_eco,excepted_endpoints,9484
ssw_engine_compact_eco,exceptions,8
ssw_engine_compact_eco,hold_slack_ns,0.031673
ssw_engine_compact_eco,max_delays_ns,5
ssw_engine_compact_eco,outline_aspect,1.49739
ssw_engine_compact_eco,period_ns,8.51
ssw_engine_compact_eco,power_mw,28.4868
ssw_engine_compact_eco,setup_slack_ns,0.680569
ssw_engine_compact_eco,synth_cells,26080
ssw_engine_compact_eco,timed_endpoints,37355
ssw_engine_compact_eco,wedge_latency_spread,0
ssw_engine_compact_eco,wire_length_um,1.84733e+06
ssw_engine_eco,bench_crossing_latency_max,18
ssw_engine_eco,bench_crossing_latency_min,18
ssw_engine_eco,bench_crossings_in_flight,4
ssw_engine_eco,bench_cycles,6983
ssw_engine_eco,bench_samples_per_cycle,8
ssw_engine_eco,bench_wedge_latency_max,4
ssw_engine_eco,bench_wedge_latency_min,4
ssw_engine_eco,cell_area_um2,553528
ssw_engine_eco,core_area_um2,2.39503e+06
ssw_engine_eco,crossing_latency_spread,0
ssw_engine_eco,die_area_um2,2.46402e+06
ssw_engine_eco,excepted_endpoints,9484
ssw_engine_eco,exceptions,8
ssw_engine_eco,hold_slack_ns,0.025836
ssw_engine_eco,max_delays_ns,5
ssw_engine_eco,outline_aspect,1.50059
ssw_engine_eco,period_ns,8.51
ssw_engine_eco,power_mw,28.0552
ssw_engine_eco,setup_slack_ns,1.08847
ssw_engine_eco,synth_cells,26080
ssw_engine_eco,timed_endpoints,37355
ssw_engine_eco,wedge_latency_spread,0
ssw_engine_eco,wire_length_um,1.86917e+06
ssw_engine_eco_b,bench_crossing_latency_max,18
ssw_engine_eco_b,bench_crossing_latency_min,18
ssw_engine_eco_b,bench_crossings_in_flight,4
ssw_engine_eco_b,bench_cycles,6983
ssw_engine_eco_b,bench_restart_offsets,6
ssw_engine_eco_b,bench_samples_per_cycle,8
ssw_engine_eco_b,bench_wedge_latency_max,4
ssw_engine_eco_b,bench_wedge_latency_min,4
ssw_engine_eco_b,cell_area_um2,553528
ssw_engine_eco_b,core_area_um2,2.39503e+06
ssw_engine_eco_b,crossing_latency_spread,0
ssw_engine_eco_b,die_area_um2,2.46402e+06
ssw_engine_eco_b,excepted_endpoints,9484
ssw_engine_eco_b,exceptions,8
ssw_engine_eco_b,hold_slack_ns,0.025836
ssw_engine_eco_b,max_delays_ns,5
ssw_engine_eco_b,outline_aspect,1.50059
ssw_engine_eco_b,period_ns,8.51
ssw_engine_eco_b,power_mw,28.0552
ssw_engine_eco_b,setup_slack_ns,1.08847
ssw_engine_eco_b,synth_cells,26080
ssw_engine_eco_b,timed_endpoints,37355
ssw_engine_eco_b,wedge_latency_spread,0
ssw_engine_eco_b,wire_length_um,1.86917e+06
ssw_engine_fast,bench_crossing_latency_max,18
ssw_engine_fast,bench_crossing_latency_min,18
ssw_engine_fast,bench_crossings_in_flight,4
ssw_engine_fast,bench_cycles,6983
ssw_engine_fast,bench_samples_per_cycle,8
ssw_engine_fast,bench_wedge_latency_max,4
ssw_engine_fast,bench_wedge_latency_min,4
ssw_engine_fast,cell_area_um2,549351
ssw_engine_fast,core_area_um2,2.39503e+06
ssw_engine_fast,crossing_latency_spread,0
ssw_engine_fast,die_area_um2,2.46402e+06
ssw_engine_fast,excepted_endpoints,9458
ssw_engine_fast,exceptions,8
ssw_engine_fast,hold_slack_ns,0.048358
ssw_engine_fast,max_delays_ns,5
ssw_engine_fast,outline_aspect,1.50059
ssw_engine_fast,period_ns,7.5
ssw_engine_fast,power_mw,31.6019
ssw_engine_fast,setup_slack_ns,0.312977
ssw_engine_fast,synth_cells,26210
ssw_engine_fast,timed_endpoints,37286
ssw_engine_fast,wedge_latency_spread,0
ssw_engine_fast,wire_length_um,1.89876e+06
ssw_engine_fast_eco,bench_crossing_latency_max,18
ssw_engine_fast_eco,bench_crossing_latency_min,18
ssw_engine_fast_eco,bench_crossings_in_flight,4
ssw_engine_fast_eco,bench_cycles,6983
ssw_engine_fast_eco,bench_samples_per_cycle,8
ssw_engine_fast_eco,bench_wedge_latency_max,4
ssw_engine_fast_eco,bench_wedge_latency_min,4
ssw_engine_fast_eco,cell_area_um2,550616
ssw_engine_fast_eco,core_area_um2,2.39503e+06
ssw_engine_fast_eco,crossing_latency_spread,0
ssw_engine_fast_eco,die_area_um2,2.46402e+06
ssw_engine_fast_eco,excepted_endpoints,9490
ssw_engine_fast_eco,exceptions,8
ssw_engine_fast_eco,hold_slack_ns,0.048581
ssw_engine_fast_eco,max_delays_ns,5
ssw_engine_fast_eco,outline_aspect,1.50059
ssw_engine_fast_eco,period_ns,7.5
ssw_engine_fast_eco,power_mw,31.6598
ssw_engine_fast_eco,setup_slack_ns,0.312989
ssw_engine_fast_eco,synth_cells,26162
ssw_engine_fast_eco,timed_endpoints,37358
ssw_engine_fast_eco,wedge_latency_spread,0
ssw_engine_fast_eco,wire_length_um,1.91091e+06
ssw_engine_hc,bench_crossing_latency_max,18
ssw_engine_hc,bench_crossing_latency_min,18
ssw_engine_hc,bench_crossings_in_flight,4
ssw_engine_hc,bench_cycles,6983
ssw_engine_hc,bench_samples_per_cycle,8
ssw_engine_hc,bench_spiral_indices,2048
ssw_engine_hc,bench_wedge_indices,1024
ssw_engine_hc,bench_wedge_latency_max,4
ssw_engine_hc,bench_wedge_latency_min,4
ssw_engine_hc,cell_area_um2,550072
ssw_engine_hc,core_area_um2,3.07061e+06
ssw_engine_hc,crossing_latency_spread,0
ssw_engine_hc,die_area_um2,3.14866e+06
ssw_engine_hc,excepted_endpoints,9568
ssw_engine_hc,exceptions,8
ssw_engine_hc,hold_slack_ns,0.048628
ssw_engine_hc,max_delays_ns,5
ssw_engine_hc,outline_aspect,1.50226
ssw_engine_hc,period_ns,8.51
ssw_engine_hc,power_mw,28.8067
ssw_engine_hc,setup_slack_ns,0.709727
ssw_engine_hc,synth_cells,26213
ssw_engine_hc,timed_endpoints,37616
ssw_engine_hc,wedge_latency_spread,0
ssw_engine_hc,wire_length_um,1.88546e+06
ssw_engine_hc_eco,bench_crossing_latency_max,18
ssw_engine_hc_eco,bench_crossing_latency_min,18
ssw_engine_hc_eco,bench_crossings_in_flight,4
ssw_engine_hc_eco,bench_cycles,6983
ssw_engine_hc_eco,bench_samples_per_cycle,8
ssw_engine_hc_eco,bench_spiral_indices,2048
ssw_engine_hc_eco,bench_wedge_indices,1024
ssw_engine_hc_eco,bench_wedge_latency_max,4
ssw_engine_hc_eco,bench_wedge_latency_min,4
ssw_engine_hc_eco,cell_area_um2,551351
ssw_engine_hc_eco,core_area_um2,3.07061e+06
ssw_engine_hc_eco,crossing_latency_spread,0
ssw_engine_hc_eco,die_area_um2,3.14866e+06
ssw_engine_hc_eco,excepted_endpoints,9600
ssw_engine_hc_eco,exceptions,8
ssw_engine_hc_eco,hold_slack_ns,0.048534
ssw_engine_hc_eco,max_delays_ns,5
ssw_engine_hc_eco,outline_aspect,1.50226
ssw_engine_hc_eco,period_ns,8.51
ssw_engine_hc_eco,power_mw,28.8585
ssw_engine_hc_eco,setup_slack_ns,0.709766
ssw_engine_hc_eco,synth_cells,26260
ssw_engine_hc_eco,timed_endpoints,37688
ssw_engine_hc_eco,wedge_latency_spread,0
ssw_engine_hc_eco,wire_length_um,1.89787e+06
ssw_engine_spare,bench_crossing_latency_max,18
ssw_engine_spare,bench_crossing_latency_min,18
ssw_engine_spare,bench_crossings_in_flight,4
ssw_engine_spare,bench_cycles,6983
ssw_engine_spare,bench_samples_per_cycle,8
ssw_engine_spare,bench_wedge_latency_max,4
ssw_engine_spare,bench_wedge_latency_min,4
ssw_engine_spare,cell_area_um2,569030
ssw_engine_spare,core_area_um2,2.39503e+06
ssw_engine_spare,crossing_latency_spread,0
ssw_engine_spare,die_area_um2,2.46402e+06
ssw_engine_spare,excepted_endpoints,9452
ssw_engine_spare,exceptions,8
ssw_engine_spare,hold_slack_ns,0.033277
ssw_engine_spare,max_delays_ns,5
ssw_engine_spare,outline_aspect,1.50059
ssw_engine_spare,period_ns,8.51
ssw_engine_spare,power_mw,28.2273
ssw_engine_spare,setup_slack_ns,0.991421
ssw_engine_spare,synth_cells,26008
ssw_engine_spare,timed_endpoints,37283
ssw_engine_spare,wedge_latency_spread,0
ssw_engine_spare,wire_length_um,1.8895e+06
ssw_engine_spare_eco,bench_crossing_latency_max,18
ssw_engine_spare_eco,bench_crossing_latency_min,18
ssw_engine_spare_eco,bench_crossings_in_flight,4
ssw_engine_spare_eco,bench_cycles,6983
ssw_engine_spare_eco,bench_samples_per_cycle,8
ssw_engine_spare_eco,bench_wedge_latency_max,4
ssw_engine_spare_eco,bench_wedge_latency_min,4
ssw_engine_spare_eco,cell_area_um2,569030
ssw_engine_spare_eco,core_area_um2,2.39503e+06
ssw_engine_spare_eco,crossing_latency_spread,0
ssw_engine_spare_eco,die_area_um2,2.46402e+06
ssw_engine_spare_eco,excepted_endpoints,9484
ssw_engine_spare_eco,exceptions,8
ssw_engine_spare_eco,hold_slack_ns,0.033277
ssw_engine_spare_eco,max_delays_ns,5
ssw_engine_spare_eco,outline_aspect,1.50059
ssw_engine_spare_eco,period_ns,8.51
ssw_engine_spare_eco,power_mw,28.2987
ssw_engine_spare_eco,setup_slack_ns,0.988056
ssw_engine_spare_eco,synth_cells,26080
ssw_engine_spare_eco,timed_endpoints,37355
ssw_engine_spare_eco,wedge_latency_spread,0
ssw_engine_spare_eco,wire_length_um,1.904e+06
ssw_engine_spare_eco_b,bench_crossing_latency_max,18
ssw_engine_spare_eco_b,bench_crossing_latency_min,18
ssw_engine_spare_eco_b,bench_crossings_in_flight,4
ssw_engine_spare_eco_b,bench_cycles,6983
ssw_engine_spare_eco_b,bench_restart_offsets,6
ssw_engine_spare_eco_b,bench_samples_per_cycle,8
ssw_engine_spare_eco_b,bench_wedge_latency_max,4
ssw_engine_spare_eco_b,bench_wedge_latency_min,4
ssw_engine_spare_eco_b,cell_area_um2,569030
ssw_engine_spare_eco_b,core_area_um2,2.39503e+06
ssw_engine_spare_eco_b,crossing_latency_spread,0
ssw_engine_spare_eco_b,die_area_um2,2.46402e+06
ssw_engine_spare_eco_b,excepted_endpoints,9484
ssw_engine_spare_eco_b,exceptions,8
ssw_engine_spare_eco_b,hold_slack_ns,0.033277
ssw_engine_spare_eco_b,max_delays_ns,5
ssw_engine_spare_eco_b,outline_aspect,1.50059
ssw_engine_spare_eco_b,period_ns,8.51
ssw_engine_spare_eco_b,power_mw,28.2987
ssw_engine_spare_eco_b,setup_slack_ns,0.988056
ssw_engine_spare_eco_b,synth_cells,26080
ssw_engine_spare_eco_b,timed_endpoints,37355
ssw_engine_spare_eco_b,wedge_latency_spread,0
ssw_engine_spare_eco_b,wire_length_um,1.904e+06
