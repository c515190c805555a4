name,figure,value
l1c_part,bench_hit_accesses_per_kcycle,8000
l1c_part,bench_hit_latency_cycles,4
l1c_part,bench_store_before_grant_runs,25
l1c_part,bench_store_hits_merging_per_kcycle,1000
l1c_part,bench_store_hits_one_word_per_kcycle,1000
l1c_part,bench_store_hits_partial_per_kcycle,512
l1c_part,bench_store_hits_sequential_per_kcycle,1000
l1c_part,bench_store_two_lines_hit_per_kcycle,1000
l1c_part,bench_store_two_lines_miss_per_kcycle,1000
l1c_part,bench_wcb_store_intake_per_kcycle,1000
l1c_part,bench_workload_window_end_ns,3049
l1c_part,bench_workload_window_start_ns,1145
l1c_part,bench_workload_write_beats_per_kcycle,656
l1c_part,cell_area_um2,5964.44
l1c_part,core_area_um2,29963.3
l1c_part,die_area_um2,30100.1
l1c_part,excepted_endpoints,4
l1c_part,exceptions,8
l1c_part,hold_slack_ns,0.010109
l1c_part,max_delays_ns,0.952
l1c_part,period_ns,0.952
l1c_part,power_mw,104.285
l1c_part,setup_slack_ns,0.020595
l1c_part,synth_cells,32855
l1c_part,timed_endpoints,32844
l1c_part,wire_length_um,645130
l1c_top,bench_hit_accesses_per_kcycle,8000
l1c_top,bench_hit_latency_cycles,4
l1c_top,bench_store_before_grant_runs,25
l1c_top,bench_store_hits_merging_per_kcycle,1000
l1c_top,bench_store_hits_one_word_per_kcycle,1000
l1c_top,bench_store_hits_partial_per_kcycle,512
l1c_top,bench_store_hits_sequential_per_kcycle,1000
l1c_top,bench_store_two_lines_hit_per_kcycle,1000
l1c_top,bench_store_two_lines_miss_per_kcycle,1000
l1c_top,bench_wcb_store_intake_per_kcycle,1000
l1c_top,bench_workload_window_end_ns,3049
l1c_top,bench_workload_window_start_ns,1145
l1c_top,bench_workload_write_beats_per_kcycle,656
l1c_top,cell_area_um2,17300.6
l1c_top,core_area_um2,187234
l1c_top,die_area_um2,189905
l1c_top,excepted_endpoints,3692
l1c_top,exceptions,18
l1c_top,hold_slack_ns,0.005094
l1c_top,max_delays_ns,1.519
l1c_top,period_ns,0.952
l1c_top,power_mw,463.879
l1c_top,setup_slack_ns,-0.129906
l1c_top,synth_cells,76337
l1c_top,timed_endpoints,91492
l1c_top,wire_length_um,1.77984e+06
