name,figure,value
l1c_part,bench_hit_accesses_per_kcycle,8000
l1c_part,bench_hit_latency_cycles,4
l1c_part,bench_store_hits_merging_per_kcycle,1000
l1c_part,bench_store_hits_partial_per_kcycle,512
l1c_part,bench_store_hits_sequential_per_kcycle,1000
l1c_part,bench_wcb_store_intake_per_kcycle,1000
l1c_part,bench_workload_window_end_ns,3048
l1c_part,bench_workload_window_start_ns,1144
l1c_part,bench_workload_write_beats_per_kcycle,655
l1c_part,cell_area_um2,6102.9
l1c_part,core_area_um2,29963.3
l1c_part,die_area_um2,30100.1
l1c_part,excepted_endpoints,4
l1c_part,exceptions,8
l1c_part,hold_slack_ns,0.000552
l1c_part,max_delays_ns,0.952
l1c_part,period_ns,0.952
l1c_part,power_mw,104.642
l1c_part,setup_slack_ns,0.029259
l1c_part,synth_cells,32902
l1c_part,timed_endpoints,32844
l1c_part,wire_length_um,713007
