name,figure,value
vfma_lane,bench_cycles,2011
vfma_lane,bench_fp8_products_per_cycle,64
vfma_lane,bench_load_end_ns,2198.17
vfma_lane,bench_load_start_ns,64.892
vfma_lane,bench_ops_per_cycle,1
vfma_lane,cell_area_um2,4463.61
vfma_lane,core_area_um2,7365.52
vfma_lane,die_area_um2,7748.45
vfma_lane,excepted_endpoints,0
vfma_lane,exceptions,2
vfma_lane,hold_slack_ns,0.009886
vfma_lane,period_ns,1.0718
vfma_lane,power_mw,17.6694
vfma_lane,setup_slack_ns,0.012072
vfma_lane,synth_cells,30783
vfma_lane,timed_endpoints,10042
vfma_lane,wire_length_um,169611
