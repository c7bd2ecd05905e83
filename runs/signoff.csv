name,figure,value
balingen_mmu,bench_dequeue_per_kcycle,1000
balingen_mmu,bench_enqueue_per_kcycle,1000
balingen_mmu,bench_rsp_latency_max,3
balingen_mmu,cell_area_um2,9832.47
balingen_mmu,core_area_um2,24389
balingen_mmu,die_area_um2,25784.9
balingen_mmu,excepted_endpoints,29794
balingen_mmu,exceptions,11
balingen_mmu,hold_slack_ns,0.010232
balingen_mmu,max_delays_ns,11.111
balingen_mmu,period_ns,1.111
balingen_mmu,power_mw,48.4294
balingen_mmu,setup_slack_ns,0.039515
balingen_mmu,synth_cells,51265
balingen_mmu,timed_endpoints,74483
balingen_mmu,wire_length_um,436664
balingen_mmu_1ghz,bench_dequeue_per_kcycle,1000
balingen_mmu_1ghz,bench_enqueue_per_kcycle,1000
balingen_mmu_1ghz,bench_rsp_latency_max,3
balingen_mmu_1ghz,cell_area_um2,9887.35
balingen_mmu_1ghz,core_area_um2,24389
balingen_mmu_1ghz,die_area_um2,25784.9
balingen_mmu_1ghz,excepted_endpoints,29794
balingen_mmu_1ghz,exceptions,11
balingen_mmu_1ghz,hold_slack_ns,0.010169
balingen_mmu_1ghz,max_delays_ns,11
balingen_mmu_1ghz,period_ns,1
balingen_mmu_1ghz,power_mw,53.5287
balingen_mmu_1ghz,setup_slack_ns,0.034489
balingen_mmu_1ghz,synth_cells,51625
balingen_mmu_1ghz,timed_endpoints,74483
balingen_mmu_1ghz,wire_length_um,439499
balingen_mmu_compact,bench_dequeue_per_kcycle,1000
balingen_mmu_compact,bench_enqueue_per_kcycle,1000
balingen_mmu_compact,bench_rsp_latency_max,3
balingen_mmu_compact,cell_area_um2,10214.8
balingen_mmu_compact,core_area_um2,23596.7
balingen_mmu_compact,die_area_um2,24970.3
balingen_mmu_compact,excepted_endpoints,30842
balingen_mmu_compact,exceptions,11
balingen_mmu_compact,hold_slack_ns,0.008822
balingen_mmu_compact,max_delays_ns,11.111
balingen_mmu_compact,period_ns,1.111
balingen_mmu_compact,power_mw,48.7263
balingen_mmu_compact,setup_slack_ns,0.047692
balingen_mmu_compact,synth_cells,53220
balingen_mmu_compact,timed_endpoints,77065
balingen_mmu_compact,wire_length_um,448242
balingen_mmu_ecc,bench_dequeue_per_kcycle,1000
balingen_mmu_ecc,bench_enqueue_per_kcycle,1000
balingen_mmu_ecc,bench_rsp_latency_max,3
balingen_mmu_ecc,cell_area_um2,10975.3
balingen_mmu_ecc,core_area_um2,24389
balingen_mmu_ecc,die_area_um2,25784.9
balingen_mmu_ecc,excepted_endpoints,32468
balingen_mmu_ecc,exceptions,11
balingen_mmu_ecc,hold_slack_ns,0.009544
balingen_mmu_ecc,max_delays_ns,11.111
balingen_mmu_ecc,period_ns,1.111
balingen_mmu_ecc,power_mw,60.5503
balingen_mmu_ecc,setup_slack_ns,0.026515
balingen_mmu_ecc,synth_cells,56296
balingen_mmu_ecc,timed_endpoints,80910
balingen_mmu_ecc,wire_length_um,496674
balingen_mmu_ecn,bench_dequeue_per_kcycle,1000
balingen_mmu_ecn,bench_enqueue_per_kcycle,1000
balingen_mmu_ecn,bench_rsp_latency_max,3
balingen_mmu_ecn,cell_area_um2,10157.8
balingen_mmu_ecn,core_area_um2,24389
balingen_mmu_ecn,die_area_um2,25784.9
balingen_mmu_ecn,excepted_endpoints,30842
balingen_mmu_ecn,exceptions,11
balingen_mmu_ecn,hold_slack_ns,0.010213
balingen_mmu_ecn,max_delays_ns,11.111
balingen_mmu_ecn,period_ns,1.111
balingen_mmu_ecn,power_mw,49.779
balingen_mmu_ecn,setup_slack_ns,0.04285
balingen_mmu_ecn,synth_cells,52887
balingen_mmu_ecn,timed_endpoints,77065
balingen_mmu_ecn,wire_length_um,452630
balingen_mmu_lowpower,bench_dequeue_per_kcycle,1000
balingen_mmu_lowpower,bench_enqueue_per_kcycle,1000
balingen_mmu_lowpower,bench_rsp_latency_max,3
balingen_mmu_lowpower,cell_area_um2,10190.6
balingen_mmu_lowpower,core_area_um2,23596.7
balingen_mmu_lowpower,die_area_um2,24970.3
balingen_mmu_lowpower,excepted_endpoints,31364
balingen_mmu_lowpower,exceptions,11
balingen_mmu_lowpower,hold_slack_ns,0.007793
balingen_mmu_lowpower,max_delays_ns,11.111
balingen_mmu_lowpower,period_ns,1.111
balingen_mmu_lowpower,power_mw,47.0984
balingen_mmu_lowpower,setup_slack_ns,0.040685
balingen_mmu_lowpower,synth_cells,53027
balingen_mmu_lowpower,timed_endpoints,77866
balingen_mmu_lowpower,wire_length_um,456786
balingen_mmu_metal_fix,bench_dequeue_per_kcycle,1000
balingen_mmu_metal_fix,bench_enqueue_per_kcycle,1000
balingen_mmu_metal_fix,bench_rsp_latency_max,3
balingen_mmu_metal_fix,cell_area_um2,9832.47
balingen_mmu_metal_fix,core_area_um2,24389
balingen_mmu_metal_fix,die_area_um2,25784.9
balingen_mmu_metal_fix,excepted_endpoints,29794
balingen_mmu_metal_fix,exceptions,11
balingen_mmu_metal_fix,hold_slack_ns,0.010232
balingen_mmu_metal_fix,max_delays_ns,11.111
balingen_mmu_metal_fix,period_ns,1.111
balingen_mmu_metal_fix,power_mw,48.4348
balingen_mmu_metal_fix,setup_slack_ns,0.039736
balingen_mmu_metal_fix,synth_cells,51298
balingen_mmu_metal_fix,timed_endpoints,74483
balingen_mmu_metal_fix,wire_length_um,437923
