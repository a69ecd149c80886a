name,figure,value
helm_cfg,bench_context_rate_pct,100
helm_cfg,bench_kernel_gap_cycles,7
helm_cfg,bench_kernel_load_cycles,2089
helm_cfg,bench_start_latency_cycles,6
helm_cfg,cell_area_um2,1857.04
helm_cfg,core_area_um2,144884
helm_cfg,die_area_um2,150077
helm_cfg,excepted_endpoints,472
helm_cfg,exceptions,8
helm_cfg,hold_slack_ns,0.009972
helm_cfg,max_delays_ns,11.0582
helm_cfg,period_ns,1.0582
helm_cfg,power_mw,219.587
helm_cfg,setup_slack_ns,0.098047
helm_cfg,synth_cells,5210
helm_cfg,timed_endpoints,21053
helm_cfg,wire_length_um,458466
helm_cfg_b0,bench_context_rate_pct,100
helm_cfg_b0,bench_kernel_gap_cycles,7
helm_cfg_b0,bench_kernel_load_cycles,2089
helm_cfg_b0,bench_start_latency_cycles,6
helm_cfg_b0,cell_area_um2,1857.04
helm_cfg_b0,core_area_um2,144884
helm_cfg_b0,die_area_um2,150077
helm_cfg_b0,excepted_endpoints,472
helm_cfg_b0,exceptions,8
helm_cfg_b0,hold_slack_ns,0.009972
helm_cfg_b0,max_delays_ns,11.0173
helm_cfg_b0,period_ns,1.01725
helm_cfg_b0,power_mw,224.009
helm_cfg_b0,setup_slack_ns,0.077629
helm_cfg_b0,synth_cells,5210
helm_cfg_b0,timed_endpoints,21053
helm_cfg_b0,wire_length_um,458466
helm_cfg_eco,bench_context_rate_pct,100
helm_cfg_eco,bench_kernel_gap_cycles,7
helm_cfg_eco,bench_kernel_load_cycles,2089
helm_cfg_eco,bench_start_latency_cycles,6
helm_cfg_eco,cell_area_um2,2361.8
helm_cfg_eco,core_area_um2,144884
helm_cfg_eco,die_area_um2,150077
helm_cfg_eco,excepted_endpoints,472
helm_cfg_eco,exceptions,8
helm_cfg_eco,hold_slack_ns,0.009621
helm_cfg_eco,max_delays_ns,11.0582
helm_cfg_eco,period_ns,1.0582
helm_cfg_eco,power_mw,220.986
helm_cfg_eco,setup_slack_ns,0.083135
helm_cfg_eco,synth_cells,5203
helm_cfg_eco,timed_endpoints,21079
helm_cfg_eco,wire_length_um,478382
helm_cfg_eco_b0,bench_context_rate_pct,100
helm_cfg_eco_b0,bench_kernel_gap_cycles,7
helm_cfg_eco_b0,bench_kernel_load_cycles,2089
helm_cfg_eco_b0,bench_start_latency_cycles,6
helm_cfg_eco_b0,cell_area_um2,2361.8
helm_cfg_eco_b0,core_area_um2,144884
helm_cfg_eco_b0,die_area_um2,150077
helm_cfg_eco_b0,excepted_endpoints,472
helm_cfg_eco_b0,exceptions,8
helm_cfg_eco_b0,hold_slack_ns,0.009621
helm_cfg_eco_b0,max_delays_ns,11.0173
helm_cfg_eco_b0,period_ns,1.01725
helm_cfg_eco_b0,power_mw,225.463
helm_cfg_eco_b0,setup_slack_ns,0.062717
helm_cfg_eco_b0,synth_cells,5203
helm_cfg_eco_b0,timed_endpoints,21079
helm_cfg_eco_b0,wire_length_um,478382
helm_cfg_r26,bench_context_rate_pct,100
helm_cfg_r26,bench_kernel_gap_cycles,7
helm_cfg_r26,bench_kernel_load_cycles,2089
helm_cfg_r26,bench_start_latency_cycles,6
helm_cfg_r26,cell_area_um2,1852.59
helm_cfg_r26,core_area_um2,144884
helm_cfg_r26,die_area_um2,150077
helm_cfg_r26,excepted_endpoints,472
helm_cfg_r26,exceptions,8
helm_cfg_r26,hold_slack_ns,0.00135
helm_cfg_r26,max_delays_ns,11.0582
helm_cfg_r26,period_ns,1.0582
helm_cfg_r26,power_mw,219.548
helm_cfg_r26,setup_slack_ns,0.096749
helm_cfg_r26,synth_cells,5180
helm_cfg_r26,timed_endpoints,21081
helm_cfg_r26,wire_length_um,476087
helm_cfg_r26_b0,bench_context_rate_pct,100
helm_cfg_r26_b0,bench_kernel_gap_cycles,7
helm_cfg_r26_b0,bench_kernel_load_cycles,2089
helm_cfg_r26_b0,bench_start_latency_cycles,6
helm_cfg_r26_b0,cell_area_um2,1852.59
helm_cfg_r26_b0,core_area_um2,144884
helm_cfg_r26_b0,die_area_um2,150077
helm_cfg_r26_b0,excepted_endpoints,472
helm_cfg_r26_b0,exceptions,8
helm_cfg_r26_b0,hold_slack_ns,0.00135
helm_cfg_r26_b0,max_delays_ns,11.0173
helm_cfg_r26_b0,period_ns,1.01725
helm_cfg_r26_b0,power_mw,223.968
helm_cfg_r26_b0,setup_slack_ns,0.076331
helm_cfg_r26_b0,synth_cells,5180
helm_cfg_r26_b0,timed_endpoints,21081
helm_cfg_r26_b0,wire_length_um,476087
helm_slice,bench_context_rate_pct,100
helm_slice,bench_kernel_gap_cycles,7
helm_slice,bench_kernel_load_cycles,2089
helm_slice,bench_start_latency_cycles,6
helm_slice,cell_area_um2,1790.69
helm_slice,core_area_um2,28743.8
helm_slice,die_area_um2,29969.9
helm_slice,excepted_endpoints,0
helm_slice,exceptions,1
helm_slice,hold_slack_ns,0.01012
helm_slice,period_ns,1.0582
helm_slice,power_mw,49.5418
helm_slice,setup_slack_ns,0.008178
helm_slice,synth_cells,7189
helm_slice,timed_endpoints,18464
helm_slice,wire_length_um,364498
helm_slice_b0,bench_context_rate_pct,100
helm_slice_b0,bench_kernel_gap_cycles,7
helm_slice_b0,bench_kernel_load_cycles,2089
helm_slice_b0,bench_start_latency_cycles,6
helm_slice_b0,cell_area_um2,1790.69
helm_slice_b0,core_area_um2,28743.8
helm_slice_b0,die_area_um2,29969.9
helm_slice_b0,excepted_endpoints,0
helm_slice_b0,exceptions,1
helm_slice_b0,hold_slack_ns,0.009449
helm_slice_b0,period_ns,1.01725
helm_slice_b0,power_mw,50.5014
helm_slice_b0,setup_slack_ns,0.006789
helm_slice_b0,synth_cells,7189
helm_slice_b0,timed_endpoints,18464
helm_slice_b0,wire_length_um,364498
