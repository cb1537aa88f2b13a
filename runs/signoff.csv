name,figure,value
jacana_pfn,bench_cycles,49260
jacana_pfn,bench_cycles_per_kpoint,2550
jacana_pfn,bench_merge_latency_cycles,3
jacana_pfn,bench_peak_end_ns,5475
jacana_pfn,bench_peak_start_ns,3512
jacana_pfn,cell_area_um2,17008.3
jacana_pfn,core_area_um2,44767.1
jacana_pfn,die_area_um2,334429
jacana_pfn,excepted_endpoints,915
jacana_pfn,exceptions,13
jacana_pfn,hold_slack_ns,0.009675
jacana_pfn,max_delays_ns,15.714
jacana_pfn,period_ns,0.714
jacana_pfn,power_mw,884.844
jacana_pfn,setup_slack_ns,0.008201
jacana_pfn,synth_cells,55273
jacana_pfn,timed_endpoints,173518
jacana_pfn,wire_length_um,1.14174e+06
pfn_slice,bench_cycles,49260
pfn_slice,bench_cycles_per_kpoint,2550
pfn_slice,bench_merge_latency_cycles,3
pfn_slice,bench_peak_end_ns,5475
pfn_slice,bench_peak_start_ns,3512
pfn_slice,cell_area_um2,8867.96
pfn_slice,core_area_um2,33928.2
pfn_slice,die_area_um2,33928.2
pfn_slice,excepted_endpoints,0
pfn_slice,exceptions,5
pfn_slice,hold_slack_ns,0.008058
pfn_slice,period_ns,0.714
pfn_slice,power_mw,105.889
pfn_slice,setup_slack_ns,0.015716
pfn_slice,synth_cells,45916
pfn_slice,timed_endpoints,92917
pfn_slice,wire_length_um,449365
