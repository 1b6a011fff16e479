name,figure,value
sxb_safety,bench_cycles,4933
sxb_safety,bench_extra_flip_latency_cycles,6
sxb_safety,bench_fault_latency_cycles,6
sxb_safety,bench_feedthrough_cycles,2
sxb_safety,bench_full_rate_16_credits,1
sxb_safety,bench_latency_cycles,6
sxb_safety,bench_queued_inject_cycles,67
sxb_safety,bench_rate_below_min_credits,0.875
sxb_safety,bench_target_beats_per_cycle,1
sxb_safety,bench_window_end_ns,4593
sxb_safety,bench_window_start_ns,789
sxb_safety,cell_area_um2,1390.47
sxb_safety,core_area_um2,5583.85
sxb_safety,die_area_um2,5773.68
sxb_safety,excepted_endpoints,1308
sxb_safety,exceptions,12
sxb_safety,hold_slack_ns,0.005148
sxb_safety,max_delays_ns,10.9375
sxb_safety,period_ns,0.9375
sxb_safety,power_mw,33.7382
sxb_safety,setup_slack_ns,0.00607
sxb_safety,synth_cells,7152
sxb_safety,timed_endpoints,8788
sxb_safety,wire_length_um,79292.7
sxb_slice,bench_cycles,4933
sxb_slice,bench_extra_flip_latency_cycles,6
sxb_slice,bench_fault_latency_cycles,6
sxb_slice,bench_feedthrough_cycles,2
sxb_slice,bench_full_rate_16_credits,1
sxb_slice,bench_latency_cycles,6
sxb_slice,bench_queued_inject_cycles,67
sxb_slice,bench_rate_below_min_credits,0.875
sxb_slice,bench_target_beats_per_cycle,1
sxb_slice,bench_window_end_ns,4593
sxb_slice,bench_window_start_ns,789
sxb_slice,cell_area_um2,8313.56
sxb_slice,core_area_um2,13505.2
sxb_slice,die_area_um2,13851
sxb_slice,excepted_endpoints,136
sxb_slice,exceptions,12
sxb_slice,hold_slack_ns,0.006326
sxb_slice,max_delays_ns,10.9375
sxb_slice,period_ns,0.9375
sxb_slice,power_mw,24.3071
sxb_slice,setup_slack_ns,0.010179
sxb_slice,synth_cells,39766
sxb_slice,timed_endpoints,44504
sxb_slice,wire_length_um,536989
sxb_top,bench_cycles,4933
sxb_top,bench_extra_flip_latency_cycles,6
sxb_top,bench_fault_latency_cycles,6
sxb_top,bench_feedthrough_cycles,2
sxb_top,bench_full_rate_16_credits,1
sxb_top,bench_latency_cycles,6
sxb_top,bench_queued_inject_cycles,67
sxb_top,bench_rate_below_min_credits,0.875
sxb_top,bench_target_beats_per_cycle,1
sxb_top,bench_window_end_ns,4593
sxb_top,bench_window_start_ns,789
sxb_top,cell_area_um2,3345.22
sxb_top,core_area_um2,89268.8
sxb_top,die_area_um2,89915.7
sxb_top,excepted_endpoints,822
sxb_top,exceptions,28
sxb_top,hold_slack_ns,0.01028
sxb_top,max_delays_ns,15.9375
sxb_top,multicycles,3
sxb_top,period_ns,0.9375
sxb_top,power_mw,147.876
sxb_top,setup_slack_ns,0.001511
sxb_top,synth_cells,8383
sxb_top,timed_endpoints,23374
sxb_top,wire_length_um,408274
