name,figure,value
balingen_mmu,bench_dequeue_per_kcycle,1000
balingen_mmu,bench_enqueue_per_kcycle,1000
balingen_mmu,bench_rsp_latency_max,3
balingen_mmu,cell_area_um2,9534.12
balingen_mmu,core_area_um2,24389
balingen_mmu,die_area_um2,25784.9
balingen_mmu,excepted_endpoints,27918
balingen_mmu,exceptions,11
balingen_mmu,hold_slack_ns,0.004435
balingen_mmu,max_delays_ns,11.111
balingen_mmu,period_ns,1.111
balingen_mmu,power_mw,48.1115
balingen_mmu,setup_slack_ns,0.037219
balingen_mmu,synth_cells,49016
balingen_mmu,timed_endpoints,69927
balingen_mmu,wire_length_um,415236
balingen_mmu_1ghz,bench_dequeue_per_kcycle,1000
balingen_mmu_1ghz,bench_enqueue_per_kcycle,1000
balingen_mmu_1ghz,bench_rsp_latency_max,3
balingen_mmu_1ghz,cell_area_um2,9545.85
balingen_mmu_1ghz,core_area_um2,24389
balingen_mmu_1ghz,die_area_um2,25784.9
balingen_mmu_1ghz,excepted_endpoints,27918
balingen_mmu_1ghz,exceptions,11
balingen_mmu_1ghz,hold_slack_ns,0.007173
balingen_mmu_1ghz,max_delays_ns,11
balingen_mmu_1ghz,period_ns,1
balingen_mmu_1ghz,power_mw,53.8073
balingen_mmu_1ghz,setup_slack_ns,0.023659
balingen_mmu_1ghz,synth_cells,49330
balingen_mmu_1ghz,timed_endpoints,69927
balingen_mmu_1ghz,wire_length_um,431421
balingen_mmu_compact,bench_dequeue_per_kcycle,1000
balingen_mmu_compact,bench_enqueue_per_kcycle,1000
balingen_mmu_compact,bench_rsp_latency_max,3
balingen_mmu_compact,cell_area_um2,9850.36
balingen_mmu_compact,core_area_um2,23596.7
balingen_mmu_compact,die_area_um2,24970.3
balingen_mmu_compact,excepted_endpoints,28966
balingen_mmu_compact,exceptions,11
balingen_mmu_compact,hold_slack_ns,0.008388
balingen_mmu_compact,max_delays_ns,11.111
balingen_mmu_compact,period_ns,1.111
balingen_mmu_compact,power_mw,49.0663
balingen_mmu_compact,setup_slack_ns,0.037924
balingen_mmu_compact,synth_cells,50457
balingen_mmu_compact,timed_endpoints,72509
balingen_mmu_compact,wire_length_um,439079
balingen_mmu_ecc,bench_dequeue_per_kcycle,1000
balingen_mmu_ecc,bench_enqueue_per_kcycle,1000
balingen_mmu_ecc,bench_rsp_latency_max,3
balingen_mmu_ecc,cell_area_um2,10384.6
balingen_mmu_ecc,core_area_um2,24389
balingen_mmu_ecc,die_area_um2,25784.9
balingen_mmu_ecc,excepted_endpoints,30592
balingen_mmu_ecc,exceptions,11
balingen_mmu_ecc,hold_slack_ns,0.008774
balingen_mmu_ecc,max_delays_ns,11.111
balingen_mmu_ecc,period_ns,1.111
balingen_mmu_ecc,power_mw,59.8878
balingen_mmu_ecc,setup_slack_ns,0.048208
balingen_mmu_ecc,synth_cells,54123
balingen_mmu_ecc,timed_endpoints,76354
balingen_mmu_ecc,wire_length_um,465602
balingen_mmu_ecn,bench_dequeue_per_kcycle,1000
balingen_mmu_ecn,bench_enqueue_per_kcycle,1000
balingen_mmu_ecn,bench_rsp_latency_max,3
balingen_mmu_ecn,cell_area_um2,9830.07
balingen_mmu_ecn,core_area_um2,24389
balingen_mmu_ecn,die_area_um2,25784.9
balingen_mmu_ecn,excepted_endpoints,28966
balingen_mmu_ecn,exceptions,11
balingen_mmu_ecn,hold_slack_ns,0.00774
balingen_mmu_ecn,max_delays_ns,11.111
balingen_mmu_ecn,period_ns,1.111
balingen_mmu_ecn,power_mw,49.3599
balingen_mmu_ecn,setup_slack_ns,0.039951
balingen_mmu_ecn,synth_cells,50427
balingen_mmu_ecn,timed_endpoints,72509
balingen_mmu_ecn,wire_length_um,446011
balingen_mmu_lowpower,bench_dequeue_per_kcycle,1000
balingen_mmu_lowpower,bench_enqueue_per_kcycle,1000
balingen_mmu_lowpower,bench_rsp_latency_max,3
balingen_mmu_lowpower,cell_area_um2,9904.38
balingen_mmu_lowpower,core_area_um2,23596.7
balingen_mmu_lowpower,die_area_um2,24970.3
balingen_mmu_lowpower,excepted_endpoints,29488
balingen_mmu_lowpower,exceptions,11
balingen_mmu_lowpower,hold_slack_ns,0.005963
balingen_mmu_lowpower,max_delays_ns,11.111
balingen_mmu_lowpower,period_ns,1.111
balingen_mmu_lowpower,power_mw,47.1561
balingen_mmu_lowpower,setup_slack_ns,0.035581
balingen_mmu_lowpower,synth_cells,50676
balingen_mmu_lowpower,timed_endpoints,73310
balingen_mmu_lowpower,wire_length_um,454952
balingen_mmu_metal_fix,bench_dequeue_per_kcycle,1000
balingen_mmu_metal_fix,bench_enqueue_per_kcycle,1000
balingen_mmu_metal_fix,bench_rsp_latency_max,3
balingen_mmu_metal_fix,cell_area_um2,9534.12
balingen_mmu_metal_fix,core_area_um2,24389
balingen_mmu_metal_fix,die_area_um2,25784.9
balingen_mmu_metal_fix,excepted_endpoints,27918
balingen_mmu_metal_fix,exceptions,11
balingen_mmu_metal_fix,hold_slack_ns,0.004436
balingen_mmu_metal_fix,max_delays_ns,11.111
balingen_mmu_metal_fix,period_ns,1.111
balingen_mmu_metal_fix,power_mw,48.1162
balingen_mmu_metal_fix,setup_slack_ns,0.037004
balingen_mmu_metal_fix,synth_cells,48982
balingen_mmu_metal_fix,timed_endpoints,69927
balingen_mmu_metal_fix,wire_length_um,416301
