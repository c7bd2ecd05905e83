name,figure,value
balingen_mmu,bench_dequeue_per_kcycle,1000
balingen_mmu,bench_enqueue_per_kcycle,1000
balingen_mmu,bench_rsp_latency_max,3
balingen_mmu,cell_area_um2,9489.76
balingen_mmu,core_area_um2,24389
balingen_mmu,die_area_um2,25784.9
balingen_mmu,excepted_endpoints,27908
balingen_mmu,exceptions,11
balingen_mmu,hold_slack_ns,0.008681
balingen_mmu,max_delays_ns,11.111
balingen_mmu,period_ns,1.111
balingen_mmu,power_mw,48.6086
balingen_mmu,setup_slack_ns,0.045146
balingen_mmu,synth_cells,48818
balingen_mmu,timed_endpoints,69902
balingen_mmu,wire_length_um,412777
balingen_mmu_1ghz,bench_dequeue_per_kcycle,1000
balingen_mmu_1ghz,bench_enqueue_per_kcycle,1000
balingen_mmu_1ghz,bench_rsp_latency_max,3
balingen_mmu_1ghz,cell_area_um2,9544.14
balingen_mmu_1ghz,core_area_um2,24389
balingen_mmu_1ghz,die_area_um2,25784.9
balingen_mmu_1ghz,excepted_endpoints,27908
balingen_mmu_1ghz,exceptions,11
balingen_mmu_1ghz,hold_slack_ns,0.010139
balingen_mmu_1ghz,max_delays_ns,11
balingen_mmu_1ghz,period_ns,1
balingen_mmu_1ghz,power_mw,53.7277
balingen_mmu_1ghz,setup_slack_ns,0.028428
balingen_mmu_1ghz,synth_cells,48918
balingen_mmu_1ghz,timed_endpoints,69902
balingen_mmu_1ghz,wire_length_um,413802
balingen_mmu_compact,bench_dequeue_per_kcycle,1000
balingen_mmu_compact,bench_enqueue_per_kcycle,1000
balingen_mmu_compact,bench_rsp_latency_max,3
balingen_mmu_compact,cell_area_um2,9870.19
balingen_mmu_compact,core_area_um2,23596.7
balingen_mmu_compact,die_area_um2,24970.3
balingen_mmu_compact,excepted_endpoints,28956
balingen_mmu_compact,exceptions,11
balingen_mmu_compact,hold_slack_ns,0.006475
balingen_mmu_compact,max_delays_ns,11.111
balingen_mmu_compact,period_ns,1.111
balingen_mmu_compact,power_mw,48.9491
balingen_mmu_compact,setup_slack_ns,0.048498
balingen_mmu_compact,synth_cells,50051
balingen_mmu_compact,timed_endpoints,72484
balingen_mmu_compact,wire_length_um,431478
balingen_mmu_ecc,bench_dequeue_per_kcycle,1000
balingen_mmu_ecc,bench_enqueue_per_kcycle,1000
balingen_mmu_ecc,bench_rsp_latency_max,3
balingen_mmu_ecc,cell_area_um2,10492.1
balingen_mmu_ecc,core_area_um2,24389
balingen_mmu_ecc,die_area_um2,25784.9
balingen_mmu_ecc,excepted_endpoints,30582
balingen_mmu_ecc,exceptions,11
balingen_mmu_ecc,hold_slack_ns,0.009887
balingen_mmu_ecc,max_delays_ns,11.111
balingen_mmu_ecc,period_ns,1.111
balingen_mmu_ecc,power_mw,60.2784
balingen_mmu_ecc,setup_slack_ns,0.049292
balingen_mmu_ecc,synth_cells,53380
balingen_mmu_ecc,timed_endpoints,76329
balingen_mmu_ecc,wire_length_um,474399
balingen_mmu_ecn,bench_dequeue_per_kcycle,1000
balingen_mmu_ecn,bench_enqueue_per_kcycle,1000
balingen_mmu_ecn,bench_rsp_latency_max,3
balingen_mmu_ecn,cell_area_um2,9878.93
balingen_mmu_ecn,core_area_um2,24389
balingen_mmu_ecn,die_area_um2,25784.9
balingen_mmu_ecn,excepted_endpoints,28956
balingen_mmu_ecn,exceptions,11
balingen_mmu_ecn,hold_slack_ns,0.009002
balingen_mmu_ecn,max_delays_ns,11.111
balingen_mmu_ecn,period_ns,1.111
balingen_mmu_ecn,power_mw,49.9146
balingen_mmu_ecn,setup_slack_ns,0.035869
balingen_mmu_ecn,synth_cells,50153
balingen_mmu_ecn,timed_endpoints,72484
balingen_mmu_ecn,wire_length_um,444109
balingen_mmu_lowpower,bench_dequeue_per_kcycle,1000
balingen_mmu_lowpower,bench_enqueue_per_kcycle,1000
balingen_mmu_lowpower,bench_rsp_latency_max,3
balingen_mmu_lowpower,cell_area_um2,9859.77
balingen_mmu_lowpower,core_area_um2,23596.7
balingen_mmu_lowpower,die_area_um2,24970.3
balingen_mmu_lowpower,excepted_endpoints,29478
balingen_mmu_lowpower,exceptions,11
balingen_mmu_lowpower,hold_slack_ns,0.007635
balingen_mmu_lowpower,max_delays_ns,11.111
balingen_mmu_lowpower,period_ns,1.111
balingen_mmu_lowpower,power_mw,47.1561
balingen_mmu_lowpower,setup_slack_ns,0.037874
balingen_mmu_lowpower,synth_cells,50186
balingen_mmu_lowpower,timed_endpoints,73285
balingen_mmu_lowpower,wire_length_um,458502
balingen_mmu_metal_fix,bench_dequeue_per_kcycle,1000
balingen_mmu_metal_fix,bench_enqueue_per_kcycle,1000
balingen_mmu_metal_fix,bench_rsp_latency_max,3
balingen_mmu_metal_fix,cell_area_um2,9542.58
balingen_mmu_metal_fix,core_area_um2,24389
balingen_mmu_metal_fix,die_area_um2,25784.9
balingen_mmu_metal_fix,excepted_endpoints,27908
balingen_mmu_metal_fix,exceptions,11
balingen_mmu_metal_fix,hold_slack_ns,0.008595
balingen_mmu_metal_fix,max_delays_ns,11.111
balingen_mmu_metal_fix,period_ns,1.111
balingen_mmu_metal_fix,power_mw,48.1466
balingen_mmu_metal_fix,setup_slack_ns,0.033891
balingen_mmu_metal_fix,synth_cells,48600
balingen_mmu_metal_fix,timed_endpoints,69902
balingen_mmu_metal_fix,wire_length_um,417720
