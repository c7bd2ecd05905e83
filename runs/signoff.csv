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
balingen_mmu,wire_length_um,432203
