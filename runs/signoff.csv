name,figure,value
atc_slice,bench_cycles,2483
atc_slice,bench_hit_latency_max,4
atc_slice,bench_hits_per_cycle,8
atc_slice,bench_pt_latency,2
atc_slice,bench_reset_crossing_window_ns,26
atc_slice,bench_walk_order_wait_max,272
atc_slice,bench_window_responses,8000
atc_slice,cell_area_um2,4924.88
atc_slice,core_area_um2,19862.9
atc_slice,die_area_um2,20015.4
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.012996
atc_slice,period_ns,1.25
atc_slice,power_mw,27.0333
atc_slice,setup_slack_ns,0.137999
atc_slice,synth_cells,25834
atc_slice,timed_endpoints,27720
atc_slice,wire_length_um,270932
atc_top,bench_cycles,2483
atc_top,bench_hit_latency_max,4
atc_top,bench_hits_per_cycle,8
atc_top,bench_pt_latency,2
atc_top,bench_reset_crossing_window_ns,26
atc_top,bench_walk_order_wait_max,272
atc_top,bench_window_responses,8000
atc_top,cell_area_um2,4980.27
atc_top,core_area_um2,199004
atc_top,die_area_um2,199004
atc_top,excepted_endpoints,416
atc_top,exceptions,22
atc_top,hold_slack_ns,0.012814
atc_top,max_delays_ns,13.25
atc_top,period_ns,1.25
atc_top,power_mw,230.227
atc_top,setup_slack_ns,0.106756
atc_top,synth_cells,17209
atc_top,timed_endpoints,26718
atc_top,wire_length_um,1.21699e+06
