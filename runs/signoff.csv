name,figure,value
atc_slice,bench_cycles,2483
atc_slice,bench_hit_latency_max,4
atc_slice,bench_hits_per_cycle,8
atc_slice,bench_pt_latency,2
atc_slice,bench_reset_crossing_window_ns,26
atc_slice,bench_walk_order_wait_max,272
atc_slice,bench_window_responses,8000
atc_slice,cell_area_um2,4943.49
atc_slice,core_area_um2,19862.9
atc_slice,die_area_um2,20015.4
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.013495
atc_slice,period_ns,1.25
atc_slice,power_mw,26.9314
atc_slice,setup_slack_ns,0.055313
atc_slice,synth_cells,25806
atc_slice,timed_endpoints,27720
atc_slice,wire_length_um,272473
atc_top,bench_cycles,2483
atc_top,bench_hit_latency_max,4
atc_top,bench_hits_per_cycle,8
atc_top,bench_pt_latency,2
atc_top,bench_reset_crossing_window_ns,26
atc_top,bench_walk_order_wait_max,272
atc_top,bench_window_responses,8000
atc_top,cell_area_um2,4977.07
atc_top,core_area_um2,199004
atc_top,die_area_um2,199004
atc_top,excepted_endpoints,416
atc_top,exceptions,22
atc_top,hold_slack_ns,0.013393
atc_top,max_delays_ns,13.25
atc_top,period_ns,1.25
atc_top,power_mw,229.468
atc_top,setup_slack_ns,0.07586
atc_top,synth_cells,17299
atc_top,timed_endpoints,26718
atc_top,wire_length_um,1.18325e+06
