name,figure,value
vfma_cluster,bench_cycles,2011
vfma_cluster,bench_fp8_products_per_cycle,64
vfma_cluster,bench_load_end_ns,2054.54
vfma_cluster,bench_load_start_ns,64.536
vfma_cluster,bench_ops_per_cycle,1
vfma_cluster,bench_stall_slots_per_cycle,1
vfma_cluster,cell_area_um2,4006.86
vfma_cluster,core_area_um2,14397.2
vfma_cluster,die_area_um2,87360.5
vfma_cluster,excepted_endpoints,317
vfma_cluster,exceptions,23
vfma_cluster,hold_slack_ns,0.005467
vfma_cluster,max_delays_ns,1
vfma_cluster,period_ns,1
vfma_cluster,power_mw,215.957
vfma_cluster,setup_slack_ns,0.059578
vfma_cluster,synth_cells,16816
vfma_cluster,timed_endpoints,33942
vfma_cluster,wire_length_um,426069
vfma_cluster_eco,bench_cycles,2011
vfma_cluster_eco,bench_fp8_products_per_cycle,64
vfma_cluster_eco,bench_load_end_ns,2198.17
vfma_cluster_eco,bench_load_start_ns,64.892
vfma_cluster_eco,bench_ops_per_cycle,1
vfma_cluster_eco,bench_stall_slots_per_cycle,1
vfma_cluster_eco,cell_area_um2,3995.46
vfma_cluster_eco,core_area_um2,14397.2
vfma_cluster_eco,die_area_um2,87360.5
vfma_cluster_eco,excepted_endpoints,316
vfma_cluster_eco,exceptions,22
vfma_cluster_eco,hold_slack_ns,0.005179
vfma_cluster_eco,max_delays_ns,1.0718
vfma_cluster_eco,period_ns,1.0718
vfma_cluster_eco,power_mw,194.509
vfma_cluster_eco,setup_slack_ns,0.05607
vfma_cluster_eco,synth_cells,16742
vfma_cluster_eco,timed_endpoints,33866
vfma_cluster_eco,wire_length_um,412808
vfma_lane,bench_cycles,2011
vfma_lane,bench_fp8_products_per_cycle,64
vfma_lane,bench_load_end_ns,2054.54
vfma_lane,bench_load_start_ns,64.536
vfma_lane,bench_ops_per_cycle,1
vfma_lane,bench_stall_slots_per_cycle,1
vfma_lane,cell_area_um2,4809.65
vfma_lane,core_area_um2,7365.52
vfma_lane,die_area_um2,7748.45
vfma_lane,excepted_endpoints,0
vfma_lane,exceptions,2
vfma_lane,hold_slack_ns,0.007257
vfma_lane,period_ns,1
vfma_lane,power_mw,19.4528
vfma_lane,setup_slack_ns,0.013408
vfma_lane,synth_cells,30810
vfma_lane,timed_endpoints,10060
vfma_lane,wire_length_um,170912
