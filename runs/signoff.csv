name,figure,value
btb_top,bench_allocations_per_cycle,0.004
btb_top,bench_cycles,10628
btb_top,bench_holdoff_pct,0
btb_top,bench_lookup_latency_cycles,5
btb_top,bench_update_stall_pct,0
btb_top,bench_updates_per_cycle,0.119
btb_top,bench_window_end_ns,12835.2
btb_top,bench_window_start_ns,2835.16
btb_top,cell_area_um2,2461.03
btb_top,core_area_um2,86252.9
btb_top,die_area_um2,86252.9
btb_top,excepted_endpoints,12
btb_top,exceptions,7
btb_top,hold_slack_ns,0.013163
btb_top,max_delays_ns,3.67
btb_top,period_ns,1.25
btb_top,power_mw,97.7588
btb_top,setup_slack_ns,0.026304
btb_top,synth_cells,11902
btb_top,timed_endpoints,15172
btb_top,wire_length_um,255017
btb_top-eco,bench_allocations_per_cycle,0.004
btb_top-eco,bench_cycles,10628
btb_top-eco,bench_holdoff_pct,0
btb_top-eco,bench_lookup_latency_cycles,5
btb_top-eco,bench_update_stall_pct,0
btb_top-eco,bench_updates_per_cycle,0.119
btb_top-eco,bench_window_end_ns,12835.2
btb_top-eco,bench_window_start_ns,2835.16
btb_top-eco,cell_area_um2,2489.37
btb_top-eco,core_area_um2,86252.9
btb_top-eco,die_area_um2,86252.9
btb_top-eco,excepted_endpoints,12
btb_top-eco,exceptions,7
btb_top-eco,hold_slack_ns,0.012876
btb_top-eco,max_delays_ns,3.67
btb_top-eco,period_ns,1.25
btb_top-eco,power_mw,97.8047
btb_top-eco,setup_slack_ns,0.021865
btb_top-eco,synth_cells,11604
btb_top-eco,timed_endpoints,15237
btb_top-eco,wire_length_um,262985
btb_top_1ghz,bench_allocations_per_cycle,0.004
btb_top_1ghz,bench_cycles,10628
btb_top_1ghz,bench_holdoff_pct,0
btb_top_1ghz,bench_lookup_latency_cycles,5
btb_top_1ghz,bench_update_stall_pct,0
btb_top_1ghz,bench_updates_per_cycle,0.119
btb_top_1ghz,bench_window_end_ns,10268.1
btb_top_1ghz,bench_window_start_ns,2268.12
btb_top_1ghz,cell_area_um2,2511.2
btb_top_1ghz,core_area_um2,86252.9
btb_top_1ghz,die_area_um2,86252.9
btb_top_1ghz,excepted_endpoints,12
btb_top_1ghz,exceptions,7
btb_top_1ghz,hold_slack_ns,0.015604
btb_top_1ghz,max_delays_ns,2.92
btb_top_1ghz,period_ns,1
btb_top_1ghz,power_mw,121.374
btb_top_1ghz,setup_slack_ns,0.015171
btb_top_1ghz,synth_cells,12056
btb_top_1ghz,timed_endpoints,15237
btb_top_1ghz,wire_length_um,260969
btb_top_lp,bench_allocations_per_cycle,0.004
btb_top_lp,bench_cycles,10628
btb_top_lp,bench_holdoff_pct,0
btb_top_lp,bench_lookup_latency_cycles,5
btb_top_lp,bench_update_stall_pct,0
btb_top_lp,bench_updates_per_cycle,0.119
btb_top_lp,bench_window_end_ns,10268.1
btb_top_lp,bench_window_start_ns,2268.12
btb_top_lp,cell_area_um2,2548.13
btb_top_lp,core_area_um2,86252.9
btb_top_lp,die_area_um2,86252.9
btb_top_lp,excepted_endpoints,12
btb_top_lp,exceptions,7
btb_top_lp,hold_slack_ns,0.01659
btb_top_lp,max_delays_ns,2.92
btb_top_lp,period_ns,1
btb_top_lp,power_mw,77.8407
btb_top_lp,setup_slack_ns,0.004459
btb_top_lp,synth_cells,12112
btb_top_lp,timed_endpoints,15249
btb_top_lp,wire_length_um,255832
btb_top_mo,bench_allocations_per_cycle,0.004
btb_top_mo,bench_cycles,10628
btb_top_mo,bench_holdoff_pct,0
btb_top_mo,bench_lookup_latency_cycles,5
btb_top_mo,bench_update_stall_pct,0
btb_top_mo,bench_updates_per_cycle,0.119
btb_top_mo,bench_window_end_ns,10268.1
btb_top_mo,bench_window_start_ns,2268.12
btb_top_mo,cell_area_um2,2548.42
btb_top_mo,core_area_um2,86252.9
btb_top_mo,die_area_um2,86252.9
btb_top_mo,excepted_endpoints,12
btb_top_mo,exceptions,8
btb_top_mo,hold_slack_ns,0.011116
btb_top_mo,max_delays_ns,2.92
btb_top_mo,period_ns,1
btb_top_mo,power_mw,77.8412
btb_top_mo,setup_slack_ns,0.004529
btb_top_mo,synth_cells,12027
btb_top_mo,timed_endpoints,12618
btb_top_mo,wire_length_um,256508
btb_top_r23,bench_allocations_per_cycle,0.004
btb_top_r23,bench_cycles,10628
btb_top_r23,bench_holdoff_pct,0
btb_top_r23,bench_lookup_latency_cycles,5
btb_top_r23,bench_update_stall_pct,0
btb_top_r23,bench_updates_per_cycle,0.119
btb_top_r23,bench_window_end_ns,10268.1
btb_top_r23,bench_window_start_ns,2268.12
btb_top_r23,cell_area_um2,2586.81
btb_top_r23,core_area_um2,86252.9
btb_top_r23,die_area_um2,86252.9
btb_top_r23,excepted_endpoints,12
btb_top_r23,exceptions,7
btb_top_r23,hold_slack_ns,0.017456
btb_top_r23,max_delays_ns,2.92
btb_top_r23,period_ns,1
btb_top_r23,power_mw,77.9768
btb_top_r23,setup_slack_ns,0.008771
btb_top_r23,synth_cells,12140
btb_top_r23,timed_endpoints,15284
btb_top_r23,wire_length_um,270646
btb_top_r24,bench_allocations_per_cycle,0.004
btb_top_r24,bench_cycles,10628
btb_top_r24,bench_holdoff_pct,0
btb_top_r24,bench_lookup_latency_cycles,5
btb_top_r24,bench_update_stall_pct,0
btb_top_r24,bench_updates_per_cycle,0.119
btb_top_r24,bench_window_end_ns,10268.1
btb_top_r24,bench_window_start_ns,2268.12
btb_top_r24,cell_area_um2,2621
btb_top_r24,core_area_um2,86252.9
btb_top_r24,die_area_um2,86252.9
btb_top_r24,excepted_endpoints,12
btb_top_r24,exceptions,7
btb_top_r24,hold_slack_ns,0.01515
btb_top_r24,max_delays_ns,2.92
btb_top_r24,period_ns,1
btb_top_r24,power_mw,78.1134
btb_top_r24,setup_slack_ns,0.013253
btb_top_r24,synth_cells,11876
btb_top_r24,timed_endpoints,15284
btb_top_r24,wire_length_um,272275
btb_way,bench_allocations_per_cycle,0.004
btb_way,bench_cycles,10628
btb_way,bench_holdoff_pct,0
btb_way,bench_lookup_latency_cycles,5
btb_way,bench_update_stall_pct,0
btb_way,bench_updates_per_cycle,0.119
btb_way,bench_window_end_ns,12835.2
btb_way,bench_window_start_ns,2835.16
btb_way,cell_area_um2,4066.61
btb_way,core_area_um2,16250.3
btb_way,die_area_um2,16250.3
btb_way,excepted_endpoints,0
btb_way,exceptions,1
btb_way,hold_slack_ns,0.013246
btb_way,period_ns,1.25
btb_way,power_mw,19.9377
btb_way,setup_slack_ns,0.04308
btb_way,synth_cells,19174
btb_way,timed_endpoints,22301
btb_way,wire_length_um,316467
btb_way_1ghz,bench_allocations_per_cycle,0.004
btb_way_1ghz,bench_cycles,10628
btb_way_1ghz,bench_holdoff_pct,0
btb_way_1ghz,bench_lookup_latency_cycles,5
btb_way_1ghz,bench_update_stall_pct,0
btb_way_1ghz,bench_updates_per_cycle,0.119
btb_way_1ghz,bench_window_end_ns,10268.1
btb_way_1ghz,bench_window_start_ns,2268.12
btb_way_1ghz,cell_area_um2,4097.37
btb_way_1ghz,core_area_um2,16250.3
btb_way_1ghz,die_area_um2,16250.3
btb_way_1ghz,excepted_endpoints,0
btb_way_1ghz,exceptions,1
btb_way_1ghz,hold_slack_ns,0.014499
btb_way_1ghz,period_ns,1
btb_way_1ghz,power_mw,24.7477
btb_way_1ghz,setup_slack_ns,0.037825
btb_way_1ghz,synth_cells,19530
btb_way_1ghz,timed_endpoints,22301
btb_way_1ghz,wire_length_um,303135
btb_way_lp,bench_allocations_per_cycle,0.004
btb_way_lp,bench_cycles,10628
btb_way_lp,bench_holdoff_pct,0
btb_way_lp,bench_lookup_latency_cycles,5
btb_way_lp,bench_update_stall_pct,0
btb_way_lp,bench_updates_per_cycle,0.119
btb_way_lp,bench_window_end_ns,10268.1
btb_way_lp,bench_window_start_ns,2268.12
btb_way_lp,cell_area_um2,4142.29
btb_way_lp,core_area_um2,16250.3
btb_way_lp,die_area_um2,16250.3
btb_way_lp,excepted_endpoints,0
btb_way_lp,exceptions,1
btb_way_lp,hold_slack_ns,0.013714
btb_way_lp,period_ns,1
btb_way_lp,power_mw,16.0524
btb_way_lp,setup_slack_ns,0.042149
btb_way_lp,synth_cells,19460
btb_way_lp,timed_endpoints,22313
btb_way_lp,wire_length_um,334613
