name,figure,value
l1c_part,bench_hit_accesses_per_kcycle,8000
l1c_part,bench_hit_latency_cycles,4
l1c_part,bench_store_hits_merging_per_kcycle,1000
l1c_part,bench_store_hits_partial_per_kcycle,512
l1c_part,bench_store_hits_sequential_per_kcycle,1000
l1c_part,bench_wcb_store_intake_per_kcycle,1000
l1c_part,bench_workload_window_end_ns,3049
l1c_part,bench_workload_window_start_ns,1145
l1c_part,bench_workload_write_beats_per_kcycle,656
l1c_part,cell_area_um2,5909.65
l1c_part,core_area_um2,29963.3
l1c_part,die_area_um2,30100.1
l1c_part,excepted_endpoints,4
l1c_part,exceptions,8
l1c_part,hold_slack_ns,0.008842
l1c_part,max_delays_ns,0.952
l1c_part,period_ns,0.952
l1c_part,power_mw,104.459
l1c_part,setup_slack_ns,0.044303
l1c_part,synth_cells,32768
l1c_part,timed_endpoints,32844
l1c_part,wire_length_um,672514
l1c_top,bench_hit_accesses_per_kcycle,8000
l1c_top,bench_hit_latency_cycles,4
l1c_top,bench_store_hits_merging_per_kcycle,1000
l1c_top,bench_store_hits_partial_per_kcycle,512
l1c_top,bench_store_hits_sequential_per_kcycle,1000
l1c_top,bench_wcb_store_intake_per_kcycle,1000
l1c_top,bench_workload_window_end_ns,3049
l1c_top,bench_workload_window_start_ns,1145
l1c_top,bench_workload_write_beats_per_kcycle,656
l1c_top,cell_area_um2,17399.3
l1c_top,core_area_um2,187234
l1c_top,die_area_um2,189905
l1c_top,excepted_endpoints,3684
l1c_top,exceptions,16
l1c_top,hold_slack_ns,-0.002766
l1c_top,max_delays_ns,0.952
l1c_top,period_ns,0.952
l1c_top,power_mw,465.369
l1c_top,setup_slack_ns,-0.073332
l1c_top,synth_cells,74229
l1c_top,timed_endpoints,91236
l1c_top,wire_length_um,1.74428e+06
