name,figure,value
balingen_mmu,bench_dequeue_per_kcycle,1000
balingen_mmu,bench_enqueue_per_kcycle,1000
balingen_mmu,bench_rsp_latency_max,3
balingen_mmu,cell_area_um2,9892.79
balingen_mmu,core_area_um2,24389
balingen_mmu,die_area_um2,25784.9
balingen_mmu,excepted_endpoints,29810
balingen_mmu,exceptions,11
balingen_mmu,hold_slack_ns,0.009143
balingen_mmu,max_delays_ns,11.111
balingen_mmu,period_ns,1.111
balingen_mmu,power_mw,48.0246
balingen_mmu,setup_slack_ns,0.051485
balingen_mmu,synth_cells,51877
balingen_mmu,timed_endpoints,74523
balingen_mmu,wire_length_um,442753
balingen_mmu_1ghz,bench_dequeue_per_kcycle,1000
balingen_mmu_1ghz,bench_enqueue_per_kcycle,1000
balingen_mmu_1ghz,bench_rsp_latency_max,3
balingen_mmu_1ghz,cell_area_um2,9924.08
balingen_mmu_1ghz,core_area_um2,24389
balingen_mmu_1ghz,die_area_um2,25784.9
balingen_mmu_1ghz,excepted_endpoints,29810
balingen_mmu_1ghz,exceptions,11
balingen_mmu_1ghz,hold_slack_ns,0.00979
balingen_mmu_1ghz,max_delays_ns,11
balingen_mmu_1ghz,period_ns,1
balingen_mmu_1ghz,power_mw,53.6109
balingen_mmu_1ghz,setup_slack_ns,0.036226
balingen_mmu_1ghz,synth_cells,51844
balingen_mmu_1ghz,timed_endpoints,74523
balingen_mmu_1ghz,wire_length_um,435782
balingen_mmu_compact,bench_dequeue_per_kcycle,1000
balingen_mmu_compact,bench_enqueue_per_kcycle,1000
balingen_mmu_compact,bench_rsp_latency_max,3
balingen_mmu_compact,cell_area_um2,10208.8
balingen_mmu_compact,core_area_um2,23596.7
balingen_mmu_compact,die_area_um2,24970.3
balingen_mmu_compact,excepted_endpoints,30858
balingen_mmu_compact,exceptions,11
balingen_mmu_compact,hold_slack_ns,0.009047
balingen_mmu_compact,max_delays_ns,11.111
balingen_mmu_compact,period_ns,1.111
balingen_mmu_compact,power_mw,49.1074
balingen_mmu_compact,setup_slack_ns,0.038961
balingen_mmu_compact,synth_cells,53416
balingen_mmu_compact,timed_endpoints,77105
balingen_mmu_compact,wire_length_um,456808
balingen_mmu_ecc,bench_dequeue_per_kcycle,1000
balingen_mmu_ecc,bench_enqueue_per_kcycle,1000
balingen_mmu_ecc,bench_rsp_latency_max,3
balingen_mmu_ecc,cell_area_um2,10958.9
balingen_mmu_ecc,core_area_um2,24389
balingen_mmu_ecc,die_area_um2,25784.9
balingen_mmu_ecc,excepted_endpoints,32484
balingen_mmu_ecc,exceptions,11
balingen_mmu_ecc,hold_slack_ns,0.009331
balingen_mmu_ecc,max_delays_ns,11.111
balingen_mmu_ecc,period_ns,1.111
balingen_mmu_ecc,power_mw,60.2879
balingen_mmu_ecc,setup_slack_ns,0.023028
balingen_mmu_ecc,synth_cells,56746
balingen_mmu_ecc,timed_endpoints,80950
balingen_mmu_ecc,wire_length_um,492583
balingen_mmu_ecn,bench_dequeue_per_kcycle,1000
balingen_mmu_ecn,bench_enqueue_per_kcycle,1000
balingen_mmu_ecn,bench_rsp_latency_max,3
balingen_mmu_ecn,cell_area_um2,10251.8
balingen_mmu_ecn,core_area_um2,24389
balingen_mmu_ecn,die_area_um2,25784.9
balingen_mmu_ecn,excepted_endpoints,30858
balingen_mmu_ecn,exceptions,11
balingen_mmu_ecn,hold_slack_ns,0.010768
balingen_mmu_ecn,max_delays_ns,11.111
balingen_mmu_ecn,period_ns,1.111
balingen_mmu_ecn,power_mw,50.1415
balingen_mmu_ecn,setup_slack_ns,0.042127
balingen_mmu_ecn,synth_cells,53265
balingen_mmu_ecn,timed_endpoints,77105
balingen_mmu_ecn,wire_length_um,472737
balingen_mmu_lowpower,bench_dequeue_per_kcycle,1000
balingen_mmu_lowpower,bench_enqueue_per_kcycle,1000
balingen_mmu_lowpower,bench_rsp_latency_max,3
balingen_mmu_lowpower,cell_area_um2,10293.1
balingen_mmu_lowpower,core_area_um2,23596.7
balingen_mmu_lowpower,die_area_um2,24970.3
balingen_mmu_lowpower,excepted_endpoints,31380
balingen_mmu_lowpower,exceptions,11
balingen_mmu_lowpower,hold_slack_ns,0.011348
balingen_mmu_lowpower,max_delays_ns,11.111
balingen_mmu_lowpower,period_ns,1.111
balingen_mmu_lowpower,power_mw,47.1895
balingen_mmu_lowpower,setup_slack_ns,0.05022
balingen_mmu_lowpower,synth_cells,53205
balingen_mmu_lowpower,timed_endpoints,77906
balingen_mmu_lowpower,wire_length_um,454004
balingen_mmu_metal_fix,bench_dequeue_per_kcycle,1000
balingen_mmu_metal_fix,bench_enqueue_per_kcycle,1000
balingen_mmu_metal_fix,bench_rsp_latency_max,3
balingen_mmu_metal_fix,cell_area_um2,9892.79
balingen_mmu_metal_fix,core_area_um2,24389
balingen_mmu_metal_fix,die_area_um2,25784.9
balingen_mmu_metal_fix,excepted_endpoints,29810
balingen_mmu_metal_fix,exceptions,11
balingen_mmu_metal_fix,hold_slack_ns,0.009143
balingen_mmu_metal_fix,max_delays_ns,11.111
balingen_mmu_metal_fix,period_ns,1.111
balingen_mmu_metal_fix,power_mw,48.0306
balingen_mmu_metal_fix,setup_slack_ns,0.051399
balingen_mmu_metal_fix,synth_cells,51887
balingen_mmu_metal_fix,timed_endpoints,74523
balingen_mmu_metal_fix,wire_length_um,443944
