name,figure,value
katydid_pcu,bench_candidates_per_kcycle,643
katydid_pcu,bench_fresh_hit_pct,13
katydid_pcu,bench_lookup_latency_cycles,9
katydid_pcu,bench_sustained_end_ns,3837
katydid_pcu,bench_sustained_start_ns,1005
katydid_pcu,cell_area_um2,1017.14
katydid_pcu,core_area_um2,60331.9
katydid_pcu,die_area_um2,62561.5
katydid_pcu,excepted_endpoints,152
katydid_pcu,exceptions,10
katydid_pcu,hold_slack_ns,0.006504
katydid_pcu,max_delays_ns,0.943
katydid_pcu,period_ns,0.943
katydid_pcu,power_mw,182.408
katydid_pcu,setup_slack_ns,0.134253
katydid_pcu,synth_cells,4243
katydid_pcu,timed_endpoints,8284
katydid_pcu,wire_length_um,143811
katydid_pcu_base_m1,bench_candidates_per_kcycle,643
katydid_pcu_base_m1,bench_fresh_hit_pct,13
katydid_pcu_base_m1,bench_lookup_latency_cycles,9
katydid_pcu_base_m1,bench_sustained_end_ns,3837
katydid_pcu_base_m1,bench_sustained_start_ns,1005
katydid_pcu_base_m1,cell_area_um2,1004.63
katydid_pcu_base_m1,core_area_um2,60331.9
katydid_pcu_base_m1,die_area_um2,62561.5
katydid_pcu_base_m1,excepted_endpoints,152
katydid_pcu_base_m1,exceptions,10
katydid_pcu_base_m1,hold_slack_ns,0.00648
katydid_pcu_base_m1,max_delays_ns,0.943
katydid_pcu_base_m1,period_ns,0.943
katydid_pcu_base_m1,power_mw,182.379
katydid_pcu_base_m1,setup_slack_ns,0.139792
katydid_pcu_base_m1,synth_cells,4297
katydid_pcu_base_m1,timed_endpoints,8292
katydid_pcu_base_m1,wire_length_um,143730
katydid_pcu_fast,bench_candidates_per_kcycle,643
katydid_pcu_fast,bench_fresh_hit_pct,13
katydid_pcu_fast,bench_lookup_latency_cycles,9
katydid_pcu_fast,bench_sustained_end_ns,3394
katydid_pcu_fast,bench_sustained_start_ns,892
katydid_pcu_fast,cell_area_um2,1069.56
katydid_pcu_fast,core_area_um2,60331.9
katydid_pcu_fast,die_area_um2,62561.5
katydid_pcu_fast,excepted_endpoints,152
katydid_pcu_fast,exceptions,10
katydid_pcu_fast,hold_slack_ns,0.007603
katydid_pcu_fast,max_delays_ns,0.833
katydid_pcu_fast,period_ns,0.833
katydid_pcu_fast,power_mw,194.107
katydid_pcu_fast,setup_slack_ns,0.044468
katydid_pcu_fast,synth_cells,4288
katydid_pcu_fast,timed_endpoints,8364
katydid_pcu_fast,wire_length_um,144745
katydid_pcu_final,bench_candidates_per_kcycle,643
katydid_pcu_final,bench_fresh_hit_pct,13
katydid_pcu_final,bench_lookup_latency_cycles,9
katydid_pcu_final,bench_sustained_end_ns,3837
katydid_pcu_final,bench_sustained_start_ns,1005
katydid_pcu_final,cell_area_um2,1059.43
katydid_pcu_final,core_area_um2,60331.9
katydid_pcu_final,die_area_um2,62561.5
katydid_pcu_final,excepted_endpoints,152
katydid_pcu_final,exceptions,10
katydid_pcu_final,hold_slack_ns,0.006504
katydid_pcu_final,max_delays_ns,0.943
katydid_pcu_final,period_ns,0.943
katydid_pcu_final,power_mw,184.908
katydid_pcu_final,setup_slack_ns,0.099725
katydid_pcu_final,synth_cells,4243
katydid_pcu_final,timed_endpoints,8356
katydid_pcu_final,wire_length_um,143967
katydid_pcu_final_lp,bench_candidates_per_kcycle,643
katydid_pcu_final_lp,bench_fresh_hit_pct,13
katydid_pcu_final_lp,bench_lookup_latency_cycles,9
katydid_pcu_final_lp,bench_sustained_end_ns,3837
katydid_pcu_final_lp,bench_sustained_start_ns,1005
katydid_pcu_final_lp,cell_area_um2,995.887
katydid_pcu_final_lp,core_area_um2,60331.9
katydid_pcu_final_lp,die_area_um2,62561.5
katydid_pcu_final_lp,excepted_endpoints,152
katydid_pcu_final_lp,exceptions,10
katydid_pcu_final_lp,hold_slack_ns,0.008874
katydid_pcu_final_lp,logic_power_mw,4.02515
katydid_pcu_final_lp,max_delays_ns,0.943
katydid_pcu_final_lp,period_ns,0.943
katydid_pcu_final_lp,power_mw,181.097
katydid_pcu_final_lp,setup_slack_ns,0.127248
katydid_pcu_final_lp,synth_cells,4297
katydid_pcu_final_lp,timed_endpoints,8364
katydid_pcu_final_lp,wire_length_um,144555
katydid_pcu_final_m1,bench_candidates_per_kcycle,643
katydid_pcu_final_m1,bench_fresh_hit_pct,13
katydid_pcu_final_m1,bench_lookup_latency_cycles,9
katydid_pcu_final_m1,bench_sustained_end_ns,3837
katydid_pcu_final_m1,bench_sustained_start_ns,1005
katydid_pcu_final_m1,cell_area_um2,1059.43
katydid_pcu_final_m1,core_area_um2,60331.9
katydid_pcu_final_m1,die_area_um2,62561.5
katydid_pcu_final_m1,excepted_endpoints,152
katydid_pcu_final_m1,exceptions,10
katydid_pcu_final_m1,hold_slack_ns,0.006504
katydid_pcu_final_m1,max_delays_ns,0.943
katydid_pcu_final_m1,period_ns,0.943
katydid_pcu_final_m1,power_mw,184.91
katydid_pcu_final_m1,setup_slack_ns,0.100398
katydid_pcu_final_m1,synth_cells,4243
katydid_pcu_final_m1,timed_endpoints,8356
katydid_pcu_final_m1,wire_length_um,143967
katydid_pcu_final_m2,bench_candidates_per_kcycle,643
katydid_pcu_final_m2,bench_fresh_hit_pct,13
katydid_pcu_final_m2,bench_lookup_latency_cycles,9
katydid_pcu_final_m2,bench_sustained_end_ns,3837
katydid_pcu_final_m2,bench_sustained_start_ns,1005
katydid_pcu_final_m2,cell_area_um2,1059.43
katydid_pcu_final_m2,core_area_um2,60331.9
katydid_pcu_final_m2,die_area_um2,62561.5
katydid_pcu_final_m2,excepted_endpoints,152
katydid_pcu_final_m2,exceptions,10
katydid_pcu_final_m2,hold_slack_ns,0.006356
katydid_pcu_final_m2,max_delays_ns,0.943
katydid_pcu_final_m2,period_ns,0.943
katydid_pcu_final_m2,power_mw,184.915
katydid_pcu_final_m2,setup_slack_ns,0.099691
katydid_pcu_final_m2,synth_cells,4297
katydid_pcu_final_m2,timed_endpoints,8364
katydid_pcu_final_m2,wire_length_um,144088
pcu_slice,bench_candidates_per_kcycle,643
pcu_slice,bench_fresh_hit_pct,13
pcu_slice,bench_lookup_latency_cycles,9
pcu_slice,bench_sustained_end_ns,3837
pcu_slice,bench_sustained_start_ns,1005
pcu_slice,cell_area_um2,2195.37
pcu_slice,core_area_um2,8429.34
pcu_slice,die_area_um2,8831.05
pcu_slice,excepted_endpoints,0
pcu_slice,exceptions,2
pcu_slice,hold_slack_ns,0.006501
pcu_slice,period_ns,0.943
pcu_slice,power_mw,40.5149
pcu_slice,setup_slack_ns,0.046504
pcu_slice,synth_cells,10760
pcu_slice,timed_endpoints,12764
pcu_slice,wire_length_um,112401
pcu_slice_base_m1,bench_candidates_per_kcycle,643
pcu_slice_base_m1,bench_fresh_hit_pct,13
pcu_slice_base_m1,bench_lookup_latency_cycles,9
pcu_slice_base_m1,bench_sustained_end_ns,3837
pcu_slice_base_m1,bench_sustained_start_ns,1005
pcu_slice_base_m1,cell_area_um2,2195.37
pcu_slice_base_m1,core_area_um2,8429.34
pcu_slice_base_m1,die_area_um2,8831.05
pcu_slice_base_m1,excepted_endpoints,0
pcu_slice_base_m1,exceptions,2
pcu_slice_base_m1,hold_slack_ns,0.006501
pcu_slice_base_m1,period_ns,0.943
pcu_slice_base_m1,power_mw,40.5149
pcu_slice_base_m1,setup_slack_ns,0.046504
pcu_slice_base_m1,synth_cells,10760
pcu_slice_base_m1,timed_endpoints,12764
pcu_slice_base_m1,wire_length_um,112401
pcu_slice_fast,bench_candidates_per_kcycle,643
pcu_slice_fast,bench_fresh_hit_pct,13
pcu_slice_fast,bench_lookup_latency_cycles,9
pcu_slice_fast,bench_sustained_end_ns,3394
pcu_slice_fast,bench_sustained_start_ns,892
pcu_slice_fast,cell_area_um2,2403.83
pcu_slice_fast,core_area_um2,8429.34
pcu_slice_fast,die_area_um2,8831.05
pcu_slice_fast,excepted_endpoints,0
pcu_slice_fast,exceptions,2
pcu_slice_fast,hold_slack_ns,0.006649
pcu_slice_fast,period_ns,0.833
pcu_slice_fast,power_mw,43.119
pcu_slice_fast,setup_slack_ns,0.029235
pcu_slice_fast,slice_utilization_pct,60.2044
pcu_slice_fast,synth_cells,11479
pcu_slice_fast,timed_endpoints,13224
pcu_slice_fast,wire_length_um,112191
pcu_slice_final,bench_candidates_per_kcycle,643
pcu_slice_final,bench_fresh_hit_pct,13
pcu_slice_final,bench_lookup_latency_cycles,9
pcu_slice_final,bench_sustained_end_ns,3837
pcu_slice_final,bench_sustained_start_ns,1005
pcu_slice_final,cell_area_um2,2334.62
pcu_slice_final,core_area_um2,8429.34
pcu_slice_final,die_area_um2,8831.05
pcu_slice_final,excepted_endpoints,0
pcu_slice_final,exceptions,2
pcu_slice_final,hold_slack_ns,0.006351
pcu_slice_final,period_ns,0.943
pcu_slice_final,power_mw,41.1411
pcu_slice_final,setup_slack_ns,0.028125
pcu_slice_final,slice_utilization_pct,58.5015
pcu_slice_final,synth_cells,11237
pcu_slice_final,timed_endpoints,13224
pcu_slice_final,wire_length_um,112863
pcu_slice_final_lp,bench_candidates_per_kcycle,643
pcu_slice_final_lp,bench_fresh_hit_pct,13
pcu_slice_final_lp,bench_lookup_latency_cycles,9
pcu_slice_final_lp,bench_sustained_end_ns,3837
pcu_slice_final_lp,bench_sustained_start_ns,1005
pcu_slice_final_lp,cell_area_um2,2264.22
pcu_slice_final_lp,core_area_um2,8429.34
pcu_slice_final_lp,die_area_um2,8831.05
pcu_slice_final_lp,excepted_endpoints,0
pcu_slice_final_lp,exceptions,2
pcu_slice_final_lp,hold_slack_ns,0.005451
pcu_slice_final_lp,logic_power_mw,3.31272
pcu_slice_final_lp,period_ns,0.943
pcu_slice_final_lp,power_mw,40.2582
pcu_slice_final_lp,setup_slack_ns,0.0459
pcu_slice_final_lp,slice_utilization_pct,56.7691
pcu_slice_final_lp,synth_cells,11195
pcu_slice_final_lp,timed_endpoints,13240
pcu_slice_final_lp,wire_length_um,115909
pcu_slice_final_m1,bench_candidates_per_kcycle,643
pcu_slice_final_m1,bench_fresh_hit_pct,13
pcu_slice_final_m1,bench_lookup_latency_cycles,9
pcu_slice_final_m1,bench_sustained_end_ns,3837
pcu_slice_final_m1,bench_sustained_start_ns,1005
pcu_slice_final_m1,cell_area_um2,2334.62
pcu_slice_final_m1,core_area_um2,8429.34
pcu_slice_final_m1,die_area_um2,8831.05
pcu_slice_final_m1,excepted_endpoints,0
pcu_slice_final_m1,exceptions,2
pcu_slice_final_m1,hold_slack_ns,0.006349
pcu_slice_final_m1,period_ns,0.943
pcu_slice_final_m1,power_mw,41.1412
pcu_slice_final_m1,setup_slack_ns,0.028125
pcu_slice_final_m1,slice_utilization_pct,58.5015
pcu_slice_final_m1,synth_cells,11212
pcu_slice_final_m1,timed_endpoints,13224
pcu_slice_final_m1,wire_length_um,112884
pcu_slice_final_m2,bench_candidates_per_kcycle,643
pcu_slice_final_m2,bench_fresh_hit_pct,13
pcu_slice_final_m2,bench_lookup_latency_cycles,9
pcu_slice_final_m2,bench_sustained_end_ns,3837
pcu_slice_final_m2,bench_sustained_start_ns,1005
pcu_slice_final_m2,cell_area_um2,2334.62
pcu_slice_final_m2,core_area_um2,8429.34
pcu_slice_final_m2,die_area_um2,8831.05
pcu_slice_final_m2,excepted_endpoints,0
pcu_slice_final_m2,exceptions,2
pcu_slice_final_m2,hold_slack_ns,0.006349
pcu_slice_final_m2,period_ns,0.943
pcu_slice_final_m2,power_mw,41.1412
pcu_slice_final_m2,setup_slack_ns,0.028125
pcu_slice_final_m2,slice_utilization_pct,58.5015
pcu_slice_final_m2,synth_cells,11212
pcu_slice_final_m2,timed_endpoints,13224
pcu_slice_final_m2,wire_length_um,112884
