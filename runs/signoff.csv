name,figure,value
pfn_slice,bench_cycles,49260
pfn_slice,bench_cycles_per_kpoint,2550
pfn_slice,bench_merge_latency_cycles,3
pfn_slice,bench_peak_end_ns,5475
pfn_slice,bench_peak_start_ns,3512
pfn_slice,cell_area_um2,8743.86
pfn_slice,core_area_um2,33928.2
pfn_slice,die_area_um2,33928.2
pfn_slice,excepted_endpoints,0
pfn_slice,exceptions,5
pfn_slice,hold_slack_ns,0.008424
pfn_slice,period_ns,0.714
pfn_slice,power_mw,105.319
pfn_slice,setup_slack_ns,0.019052
pfn_slice,synth_cells,45916
pfn_slice,timed_endpoints,92917
pfn_slice,wire_length_um,446358
