name,figure,value
balingen_mmu,bench_dequeue_per_kcycle,1000
balingen_mmu,bench_enqueue_per_kcycle,1000
balingen_mmu,bench_rsp_latency_max,3
balingen_mmu,cell_area_um2,9503.13
balingen_mmu,core_area_um2,24389
balingen_mmu,die_area_um2,25784.9
balingen_mmu,excepted_endpoints,27934
balingen_mmu,exceptions,11
balingen_mmu,hold_slack_ns,0.007988
balingen_mmu,max_delays_ns,11.111
balingen_mmu,period_ns,1.111
balingen_mmu,power_mw,48.1924
balingen_mmu,setup_slack_ns,0.033275
balingen_mmu,synth_cells,48932
balingen_mmu,timed_endpoints,69967
balingen_mmu,wire_length_um,442983
balingen_mmu_1ghz,bench_dequeue_per_kcycle,1000
balingen_mmu_1ghz,bench_enqueue_per_kcycle,1000
balingen_mmu_1ghz,bench_rsp_latency_max,3
balingen_mmu_1ghz,cell_area_um2,9463.98
balingen_mmu_1ghz,core_area_um2,24389
balingen_mmu_1ghz,die_area_um2,25784.9
balingen_mmu_1ghz,excepted_endpoints,27934
balingen_mmu_1ghz,exceptions,11
balingen_mmu_1ghz,hold_slack_ns,0.007235
balingen_mmu_1ghz,max_delays_ns,11
balingen_mmu_1ghz,period_ns,1
balingen_mmu_1ghz,power_mw,53.0627
balingen_mmu_1ghz,setup_slack_ns,0.027978
balingen_mmu_1ghz,synth_cells,49281
balingen_mmu_1ghz,timed_endpoints,69967
balingen_mmu_1ghz,wire_length_um,427077
balingen_mmu_compact,bench_dequeue_per_kcycle,1000
balingen_mmu_compact,bench_enqueue_per_kcycle,1000
balingen_mmu_compact,bench_rsp_latency_max,3
balingen_mmu_compact,cell_area_um2,9922.65
balingen_mmu_compact,core_area_um2,23596.7
balingen_mmu_compact,die_area_um2,24970.3
balingen_mmu_compact,excepted_endpoints,28982
balingen_mmu_compact,exceptions,11
balingen_mmu_compact,hold_slack_ns,0.007811
balingen_mmu_compact,max_delays_ns,11.111
balingen_mmu_compact,period_ns,1.111
balingen_mmu_compact,power_mw,49.3742
balingen_mmu_compact,setup_slack_ns,0.038901
balingen_mmu_compact,synth_cells,50538
balingen_mmu_compact,timed_endpoints,72549
balingen_mmu_compact,wire_length_um,453649
balingen_mmu_ecc,bench_dequeue_per_kcycle,1000
balingen_mmu_ecc,bench_enqueue_per_kcycle,1000
balingen_mmu_ecc,bench_rsp_latency_max,3
balingen_mmu_ecc,cell_area_um2,10382.4
balingen_mmu_ecc,core_area_um2,24389
balingen_mmu_ecc,die_area_um2,25784.9
balingen_mmu_ecc,excepted_endpoints,30608
balingen_mmu_ecc,exceptions,11
balingen_mmu_ecc,hold_slack_ns,0.008579
balingen_mmu_ecc,max_delays_ns,11.111
balingen_mmu_ecc,period_ns,1.111
balingen_mmu_ecc,power_mw,60.0405
balingen_mmu_ecc,setup_slack_ns,0.044736
balingen_mmu_ecc,synth_cells,53779
balingen_mmu_ecc,timed_endpoints,76394
balingen_mmu_ecc,wire_length_um,464978
balingen_mmu_ecn,bench_dequeue_per_kcycle,1000
balingen_mmu_ecn,bench_enqueue_per_kcycle,1000
balingen_mmu_ecn,bench_rsp_latency_max,3
balingen_mmu_ecn,cell_area_um2,9879.52
balingen_mmu_ecn,core_area_um2,24389
balingen_mmu_ecn,die_area_um2,25784.9
balingen_mmu_ecn,excepted_endpoints,28982
balingen_mmu_ecn,exceptions,11
balingen_mmu_ecn,hold_slack_ns,0.006563
balingen_mmu_ecn,max_delays_ns,11.111
balingen_mmu_ecn,period_ns,1.111
balingen_mmu_ecn,power_mw,49.6369
balingen_mmu_ecn,setup_slack_ns,0.030525
balingen_mmu_ecn,synth_cells,50501
balingen_mmu_ecn,timed_endpoints,72549
balingen_mmu_ecn,wire_length_um,450224
balingen_mmu_lowpower,bench_dequeue_per_kcycle,1000
balingen_mmu_lowpower,bench_enqueue_per_kcycle,1000
balingen_mmu_lowpower,bench_rsp_latency_max,3
balingen_mmu_lowpower,cell_area_um2,9936.23
balingen_mmu_lowpower,core_area_um2,23596.7
balingen_mmu_lowpower,die_area_um2,24970.3
balingen_mmu_lowpower,excepted_endpoints,29504
balingen_mmu_lowpower,exceptions,11
balingen_mmu_lowpower,hold_slack_ns,0.007426
balingen_mmu_lowpower,max_delays_ns,11.111
balingen_mmu_lowpower,period_ns,1.111
balingen_mmu_lowpower,power_mw,47.0621
balingen_mmu_lowpower,setup_slack_ns,0.043133
balingen_mmu_lowpower,synth_cells,50749
balingen_mmu_lowpower,timed_endpoints,73350
balingen_mmu_lowpower,wire_length_um,438750
balingen_mmu_metal_fix,bench_dequeue_per_kcycle,1000
balingen_mmu_metal_fix,bench_enqueue_per_kcycle,1000
balingen_mmu_metal_fix,bench_rsp_latency_max,3
balingen_mmu_metal_fix,cell_area_um2,9503.13
balingen_mmu_metal_fix,core_area_um2,24389
balingen_mmu_metal_fix,die_area_um2,25784.9
balingen_mmu_metal_fix,excepted_endpoints,27934
balingen_mmu_metal_fix,exceptions,11
balingen_mmu_metal_fix,hold_slack_ns,0.007988
balingen_mmu_metal_fix,max_delays_ns,11.111
balingen_mmu_metal_fix,period_ns,1.111
balingen_mmu_metal_fix,power_mw,48.1978
balingen_mmu_metal_fix,setup_slack_ns,0.033275
balingen_mmu_metal_fix,synth_cells,48897
balingen_mmu_metal_fix,timed_endpoints,69967
balingen_mmu_metal_fix,wire_length_um,443984
