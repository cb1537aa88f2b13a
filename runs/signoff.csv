name,figure,value
jacana_pfn,bench_cycles,49290
jacana_pfn,bench_cycles_per_kpoint,2552
jacana_pfn,bench_merge_latency_cycles,3
jacana_pfn,bench_peak_end_ns,5495
jacana_pfn,bench_peak_start_ns,3532
jacana_pfn,cell_area_um2,16741
jacana_pfn,core_area_um2,44525.1
jacana_pfn,die_area_um2,334187
jacana_pfn,excepted_endpoints,921
jacana_pfn,exceptions,13
jacana_pfn,hold_slack_ns,0.007824
jacana_pfn,max_delays_ns,15.714
jacana_pfn,period_ns,0.714
jacana_pfn,power_mw,877.452
jacana_pfn,setup_slack_ns,0.014951
jacana_pfn,synth_cells,55431
jacana_pfn,timed_endpoints,173539
jacana_pfn,wire_length_um,1.12298e+06
pfn_slice,bench_cycles,49290
pfn_slice,bench_cycles_per_kpoint,2552
pfn_slice,bench_merge_latency_cycles,3
pfn_slice,bench_peak_end_ns,5495
pfn_slice,bench_peak_start_ns,3532
pfn_slice,cell_area_um2,8862.9
pfn_slice,core_area_um2,33928.2
pfn_slice,die_area_um2,33928.2
pfn_slice,excepted_endpoints,0
pfn_slice,exceptions,5
pfn_slice,hold_slack_ns,0.008736
pfn_slice,period_ns,0.714
pfn_slice,power_mw,104.799
pfn_slice,setup_slack_ns,0.018256
pfn_slice,synth_cells,45576
pfn_slice,timed_endpoints,92970
pfn_slice,wire_length_um,450022
