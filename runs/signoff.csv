name,figure,value
atc_slice,bench_cycles,4503
atc_slice,bench_hit_latency_max,4
atc_slice,bench_hits_per_cycle,8
atc_slice,bench_pt_latency,2
atc_slice,bench_reset_crossing_window_ns,347
atc_slice,bench_window_responses,8000
atc_slice,cell_area_um2,4757.89
atc_slice,core_area_um2,19862.9
atc_slice,die_area_um2,20015.4
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.005526
atc_slice,period_ns,1.25
atc_slice,power_mw,26.7052
atc_slice,setup_slack_ns,0.082922
atc_slice,synth_cells,24173
atc_slice,timed_endpoints,27560
atc_slice,wire_length_um,242592
atc_top,bench_cycles,4503
atc_top,bench_hit_latency_max,4
atc_top,bench_hits_per_cycle,8
atc_top,bench_pt_latency,2
atc_top,bench_reset_crossing_window_ns,347
atc_top,bench_window_responses,8000
atc_top,cell_area_um2,4882.84
atc_top,core_area_um2,199004
atc_top,die_area_um2,199004
atc_top,excepted_endpoints,416
atc_top,exceptions,22
atc_top,hold_slack_ns,0.013012
atc_top,max_delays_ns,13.25
atc_top,period_ns,1.25
atc_top,power_mw,226.838
atc_top,setup_slack_ns,0.092978
atc_top,synth_cells,17234
atc_top,timed_endpoints,26714
atc_top,wire_length_um,1.18289e+06
atc_top_wc_off,bench_cycles,4503
atc_top_wc_off,bench_hit_latency_max,4
atc_top_wc_off,bench_hits_per_cycle,8
atc_top_wc_off,bench_pt_latency,2
atc_top_wc_off,bench_reset_crossing_window_ns,347
atc_top_wc_off,bench_window_responses,8000
atc_top_wc_off,cell_area_um2,4885.35
atc_top_wc_off,core_area_um2,199004
atc_top_wc_off,die_area_um2,199004
atc_top_wc_off,excepted_endpoints,416
atc_top_wc_off,exceptions,22
atc_top_wc_off,hold_slack_ns,0.013003
atc_top_wc_off,max_delays_ns,13.25
atc_top_wc_off,period_ns,1.25
atc_top_wc_off,power_mw,226.839
atc_top_wc_off,setup_slack_ns,0.092746
atc_top_wc_off,synth_cells,17714
atc_top_wc_off,timed_endpoints,26718
atc_top_wc_off,wire_length_um,1.18313e+06
