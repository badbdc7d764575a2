name,figure,value
ibc_rate,bench_cycles,7361
ibc_rate,bench_latency_margin_cycles,9
ibc_rate,bench_throughput_mixed_pct,118.55
ibc_rate,bench_throughput_pct,116.63
ibc_rate,bench_traffic_end_ns,6881.07
ibc_rate,bench_traffic_start_ns,7.544
ibc_rate,cell_area_um2,9747.87
ibc_rate,core_area_um2,24468.2
ibc_rate,die_area_um2,25162.6
ibc_rate,excepted_endpoints,36
ibc_rate,exceptions,5
ibc_rate,hold_slack_ns,0.005977
ibc_rate,max_delays_ns,0.47
ibc_rate,period_ns,0.943
ibc_rate,power_mw,71.8364
ibc_rate,setup_slack_ns,0.018841
ibc_rate,synth_cells,50597
ibc_rate,timed_endpoints,57948
ibc_rate,wire_length_um,435409
ibc_rate_compact,bench_cycles,7361
ibc_rate_compact,bench_latency_margin_cycles,9
ibc_rate_compact,bench_throughput_mixed_pct,118.55
ibc_rate_compact,bench_throughput_pct,116.63
ibc_rate_compact,bench_traffic_end_ns,6881.07
ibc_rate_compact,bench_traffic_start_ns,7.544
ibc_rate_compact,cell_area_um2,9721.87
ibc_rate_compact,core_area_um2,20218.8
ibc_rate_compact,die_area_um2,20850.4
ibc_rate_compact,excepted_endpoints,36
ibc_rate_compact,exceptions,5
ibc_rate_compact,hold_slack_ns,0.005994
ibc_rate_compact,max_delays_ns,0.47
ibc_rate_compact,period_ns,0.943
ibc_rate_compact,power_mw,71.7053
ibc_rate_compact,setup_slack_ns,0.023965
ibc_rate_compact,synth_cells,50597
ibc_rate_compact,timed_endpoints,57948
ibc_rate_compact,wire_length_um,428290
ibc_rate_compact_leak,bench_cycles,7361
ibc_rate_compact_leak,bench_latency_margin_cycles,9
ibc_rate_compact_leak,bench_throughput_mixed_pct,118.55
ibc_rate_compact_leak,bench_throughput_pct,116.63
ibc_rate_compact_leak,bench_traffic_end_ns,6881.07
ibc_rate_compact_leak,bench_traffic_start_ns,7.544
ibc_rate_compact_leak,cell_area_um2,9721.87
ibc_rate_compact_leak,core_area_um2,20218.8
ibc_rate_compact_leak,die_area_um2,20850.4
ibc_rate_compact_leak,excepted_endpoints,36
ibc_rate_compact_leak,exceptions,5
ibc_rate_compact_leak,hold_slack_ns,0.005651
ibc_rate_compact_leak,max_delays_ns,0.47
ibc_rate_compact_leak,period_ns,0.943
ibc_rate_compact_leak,power_mw,71.3798
ibc_rate_compact_leak,setup_slack_ns,0.023986
ibc_rate_compact_leak,synth_cells,50597
ibc_rate_compact_leak,timed_endpoints,57948
ibc_rate_compact_leak,wire_length_um,428290
ibc_rate_fast,bench_cycles,7361
ibc_rate_fast,bench_latency_margin_cycles,9
ibc_rate_fast,bench_throughput_mixed_pct,118.55
ibc_rate_fast,bench_throughput_pct,116.63
ibc_rate_fast,bench_traffic_end_ns,6078.4
ibc_rate_fast,bench_traffic_start_ns,6.664
ibc_rate_fast,cell_area_um2,9758.07
ibc_rate_fast,core_area_um2,24468.2
ibc_rate_fast,die_area_um2,25162.6
ibc_rate_fast,excepted_endpoints,36
ibc_rate_fast,exceptions,5
ibc_rate_fast,hold_slack_ns,0.005878
ibc_rate_fast,max_delays_ns,0.416
ibc_rate_fast,period_ns,0.833
ibc_rate_fast,power_mw,81.1903
ibc_rate_fast,setup_slack_ns,0.023248
ibc_rate_fast,synth_cells,50596
ibc_rate_fast,timed_endpoints,57948
ibc_rate_fast,wire_length_um,429210
ibc_rate_fast_leak,bench_cycles,7361
ibc_rate_fast_leak,bench_latency_margin_cycles,9
ibc_rate_fast_leak,bench_throughput_mixed_pct,118.55
ibc_rate_fast_leak,bench_throughput_pct,116.63
ibc_rate_fast_leak,bench_traffic_end_ns,6078.4
ibc_rate_fast_leak,bench_traffic_start_ns,6.664
ibc_rate_fast_leak,cell_area_um2,9758.07
ibc_rate_fast_leak,core_area_um2,24468.2
ibc_rate_fast_leak,die_area_um2,25162.6
ibc_rate_fast_leak,excepted_endpoints,36
ibc_rate_fast_leak,exceptions,5
ibc_rate_fast_leak,hold_slack_ns,0.005869
ibc_rate_fast_leak,max_delays_ns,0.416
ibc_rate_fast_leak,period_ns,0.833
ibc_rate_fast_leak,power_mw,80.812
ibc_rate_fast_leak,setup_slack_ns,0.023909
ibc_rate_fast_leak,synth_cells,50596
ibc_rate_fast_leak,timed_endpoints,57948
ibc_rate_fast_leak,wire_length_um,429210
ibc_rate_leak,bench_cycles,7361
ibc_rate_leak,bench_latency_margin_cycles,9
ibc_rate_leak,bench_throughput_mixed_pct,118.55
ibc_rate_leak,bench_throughput_pct,116.63
ibc_rate_leak,bench_traffic_end_ns,6881.07
ibc_rate_leak,bench_traffic_start_ns,7.544
ibc_rate_leak,cell_area_um2,9747.87
ibc_rate_leak,core_area_um2,24468.2
ibc_rate_leak,die_area_um2,25162.6
ibc_rate_leak,excepted_endpoints,36
ibc_rate_leak,exceptions,5
ibc_rate_leak,hold_slack_ns,0.005985
ibc_rate_leak,max_delays_ns,0.47
ibc_rate_leak,period_ns,0.943
ibc_rate_leak,power_mw,71.49
ibc_rate_leak,setup_slack_ns,0.018855
ibc_rate_leak,synth_cells,50597
ibc_rate_leak,timed_endpoints,57948
ibc_rate_leak,wire_length_um,435409
ibc_rate_lp,bench_cycles,7361
ibc_rate_lp,bench_latency_margin_cycles,9
ibc_rate_lp,bench_throughput_mixed_pct,118.55
ibc_rate_lp,bench_throughput_pct,116.63
ibc_rate_lp,bench_traffic_end_ns,6881.07
ibc_rate_lp,bench_traffic_start_ns,7.544
ibc_rate_lp,cell_area_um2,9783.59
ibc_rate_lp,core_area_um2,24468.2
ibc_rate_lp,die_area_um2,25162.6
ibc_rate_lp,excepted_endpoints,36
ibc_rate_lp,exceptions,5
ibc_rate_lp,hold_slack_ns,0.006455
ibc_rate_lp,max_delays_ns,0.47
ibc_rate_lp,period_ns,0.943
ibc_rate_lp,power_mw,57.5983
ibc_rate_lp,setup_slack_ns,0.033742
ibc_rate_lp,synth_cells,50834
ibc_rate_lp,timed_endpoints,57968
ibc_rate_lp,wire_length_um,428333
ibc_rate_lp_leak,bench_cycles,7361
ibc_rate_lp_leak,bench_latency_margin_cycles,9
ibc_rate_lp_leak,bench_throughput_mixed_pct,118.55
ibc_rate_lp_leak,bench_throughput_pct,116.63
ibc_rate_lp_leak,bench_traffic_end_ns,6881.07
ibc_rate_lp_leak,bench_traffic_start_ns,7.544
ibc_rate_lp_leak,cell_area_um2,9783.59
ibc_rate_lp_leak,core_area_um2,24468.2
ibc_rate_lp_leak,die_area_um2,25162.6
ibc_rate_lp_leak,excepted_endpoints,36
ibc_rate_lp_leak,exceptions,5
ibc_rate_lp_leak,hold_slack_ns,0.006496
ibc_rate_lp_leak,max_delays_ns,0.47
ibc_rate_lp_leak,period_ns,0.943
ibc_rate_lp_leak,power_mw,57.2405
ibc_rate_lp_leak,setup_slack_ns,0.034326
ibc_rate_lp_leak,synth_cells,50834
ibc_rate_lp_leak,timed_endpoints,57968
ibc_rate_lp_leak,wire_length_um,428333
ibc_rate_rf,bench_cycles,7361
ibc_rate_rf,bench_latency_margin_cycles,9
ibc_rate_rf,bench_throughput_mixed_pct,118.55
ibc_rate_rf,bench_throughput_pct,116.63
ibc_rate_rf,bench_traffic_end_ns,6881.07
ibc_rate_rf,bench_traffic_start_ns,7.544
ibc_rate_rf,cell_area_um2,9792.19
ibc_rate_rf,core_area_um2,22340.6
ibc_rate_rf,die_area_um2,23004.3
ibc_rate_rf,excepted_endpoints,36
ibc_rate_rf,exceptions,5
ibc_rate_rf,hold_slack_ns,0.006558
ibc_rate_rf,max_delays_ns,0.47
ibc_rate_rf,period_ns,0.943
ibc_rate_rf,power_mw,70.8791
ibc_rate_rf,setup_slack_ns,0.015402
ibc_rate_rf,synth_cells,50530
ibc_rate_rf,timed_endpoints,58188
ibc_rate_rf,wire_length_um,428819
ibc_rate_rf_leak,bench_cycles,7361
ibc_rate_rf_leak,bench_latency_margin_cycles,9
ibc_rate_rf_leak,bench_throughput_mixed_pct,118.55
ibc_rate_rf_leak,bench_throughput_pct,116.63
ibc_rate_rf_leak,bench_traffic_end_ns,6881.07
ibc_rate_rf_leak,bench_traffic_start_ns,7.544
ibc_rate_rf_leak,cell_area_um2,9792.19
ibc_rate_rf_leak,core_area_um2,22340.6
ibc_rate_rf_leak,die_area_um2,23004.3
ibc_rate_rf_leak,excepted_endpoints,36
ibc_rate_rf_leak,exceptions,5
ibc_rate_rf_leak,hold_slack_ns,0.006519
ibc_rate_rf_leak,max_delays_ns,0.47
ibc_rate_rf_leak,period_ns,0.943
ibc_rate_rf_leak,power_mw,70.5421
ibc_rate_rf_leak,setup_slack_ns,0.015924
ibc_rate_rf_leak,synth_cells,50530
ibc_rate_rf_leak,timed_endpoints,58188
ibc_rate_rf_leak,wire_length_um,428819
ibc_rate_stall,bench_cycles,8630
ibc_rate_stall,bench_latency_margin_cycles,9
ibc_rate_stall,bench_throughput_mixed_pct,106.7
ibc_rate_stall,bench_throughput_pct,105.42
ibc_rate_stall,bench_traffic_end_ns,8077.74
ibc_rate_stall,bench_traffic_start_ns,7.544
ibc_rate_stall,cell_area_um2,9620.63
ibc_rate_stall,core_area_um2,24468.2
ibc_rate_stall,die_area_um2,25162.6
ibc_rate_stall,excepted_endpoints,36
ibc_rate_stall,exceptions,5
ibc_rate_stall,hold_slack_ns,0.005854
ibc_rate_stall,max_delays_ns,0.47
ibc_rate_stall,period_ns,0.943
ibc_rate_stall,power_mw,69.4619
ibc_rate_stall,setup_slack_ns,0.012152
ibc_rate_stall,synth_cells,49846
ibc_rate_stall,timed_endpoints,58036
ibc_rate_stall,wire_length_um,422331
ibc_rate_wrap,bench_cycles,8630
ibc_rate_wrap,bench_latency_margin_cycles,9
ibc_rate_wrap,bench_throughput_mixed_pct,106.7
ibc_rate_wrap,bench_throughput_pct,105.42
ibc_rate_wrap,bench_traffic_end_ns,8077.74
ibc_rate_wrap,bench_traffic_start_ns,7.544
ibc_rate_wrap,cell_area_um2,9620.63
ibc_rate_wrap,core_area_um2,24468.2
ibc_rate_wrap,die_area_um2,25162.6
ibc_rate_wrap,excepted_endpoints,36
ibc_rate_wrap,exceptions,5
ibc_rate_wrap,hold_slack_ns,0.005854
ibc_rate_wrap,max_delays_ns,0.47
ibc_rate_wrap,period_ns,0.943
ibc_rate_wrap,power_mw,69.6776
ibc_rate_wrap,setup_slack_ns,0.012401
ibc_rate_wrap,synth_cells,49776
ibc_rate_wrap,timed_endpoints,58036
ibc_rate_wrap,wire_length_um,421808
