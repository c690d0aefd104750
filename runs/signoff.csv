name,figure,value
katydid_pcu,bench_candidates_per_kcycle,643
katydid_pcu,bench_fresh_hit_pct,13
katydid_pcu,bench_lookup_latency_cycles,9
katydid_pcu,bench_sustained_end_ns,3837
katydid_pcu,bench_sustained_start_ns,1005
katydid_pcu,cell_area_um2,1016.14
katydid_pcu,core_area_um2,60331.9
katydid_pcu,die_area_um2,62561.5
katydid_pcu,excepted_endpoints,152
katydid_pcu,exceptions,10
katydid_pcu,hold_slack_ns,0.008466
katydid_pcu,max_delays_ns,0.943
katydid_pcu,period_ns,0.943
katydid_pcu,power_mw,183.091
katydid_pcu,setup_slack_ns,0.063608
katydid_pcu,synth_cells,4243
katydid_pcu,timed_endpoints,8304
katydid_pcu,wire_length_um,142269
pcu_slice,bench_candidates_per_kcycle,643
pcu_slice,bench_fresh_hit_pct,13
pcu_slice,bench_lookup_latency_cycles,9
pcu_slice,bench_sustained_end_ns,3837
pcu_slice,bench_sustained_start_ns,1005
pcu_slice,cell_area_um2,2205.02
pcu_slice,core_area_um2,8429.34
pcu_slice,die_area_um2,8831.05
pcu_slice,excepted_endpoints,0
pcu_slice,exceptions,2
pcu_slice,hold_slack_ns,0.007298
pcu_slice,period_ns,0.943
pcu_slice,power_mw,40.6846
pcu_slice,setup_slack_ns,0.039017
pcu_slice,synth_cells,10760
pcu_slice,timed_endpoints,12768
pcu_slice,wire_length_um,111084
