name,figure,value
helm_slice,bench_context_rate_pct,100
helm_slice,bench_kernel_gap_cycles,7
helm_slice,bench_kernel_load_cycles,2089
helm_slice,bench_start_latency_cycles,6
helm_slice,cell_area_um2,1885.59
helm_slice,core_area_um2,28743.8
helm_slice,die_area_um2,29969.9
helm_slice,excepted_endpoints,0
helm_slice,exceptions,1
helm_slice,hold_slack_ns,0.009969
helm_slice,period_ns,1.0582
helm_slice,power_mw,49.7396
helm_slice,setup_slack_ns,0.007575
helm_slice,synth_cells,7189
helm_slice,timed_endpoints,18408
helm_slice,wire_length_um,367127
