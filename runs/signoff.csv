name,figure,value
barbel_rfc,bench_lanes,4
barbel_rfc,bench_region_cycles,519
barbel_rfc,cell_area_um2,686202
barbel_rfc,core_area_um2,3.62511e+06
barbel_rfc,die_area_um2,3.79215e+06
barbel_rfc,excepted_endpoints,3566
barbel_rfc,exceptions,14
barbel_rfc,hold_slack_ns,0.055644
barbel_rfc,max_delays_ns,48.7
barbel_rfc,period_ns,8.7
barbel_rfc,power_mw,132.742
barbel_rfc,region_overhead_cycles,7
barbel_rfc,setup_slack_ns,1.49848
barbel_rfc,synth_cells,31924
barbel_rfc,timed_endpoints,43248
barbel_rfc,wire_length_um,5.01518e+06
barbel_rfc-compact,bench_lanes,4
barbel_rfc-compact,bench_region_cycles,519
barbel_rfc-compact,cell_area_um2,701478
barbel_rfc-compact,core_area_um2,3.03192e+06
barbel_rfc-compact,die_area_um2,3.18354e+06
barbel_rfc-compact,excepted_endpoints,3568
barbel_rfc-compact,exceptions,14
barbel_rfc-compact,hold_slack_ns,0.064472
barbel_rfc-compact,max_delays_ns,48.7
barbel_rfc-compact,period_ns,8.7
barbel_rfc-compact,power_mw,135.028
barbel_rfc-compact,region_overhead_cycles,7
barbel_rfc-compact,setup_slack_ns,0.313021
barbel_rfc-compact,synth_cells,31723
barbel_rfc-compact,timed_endpoints,43257
barbel_rfc-compact,wire_length_um,5.24526e+06
barbel_rfc-compact-eco2,bench_lanes,4
barbel_rfc-compact-eco2,bench_region_cycles,519
barbel_rfc-compact-eco2,cell_area_um2,701478
barbel_rfc-compact-eco2,core_area_um2,3.03192e+06
barbel_rfc-compact-eco2,die_area_um2,3.18354e+06
barbel_rfc-compact-eco2,excepted_endpoints,3596
barbel_rfc-compact-eco2,exceptions,14
barbel_rfc-compact-eco2,hold_slack_ns,0.064438
barbel_rfc-compact-eco2,max_delays_ns,48.7
barbel_rfc-compact-eco2,period_ns,8.7
barbel_rfc-compact-eco2,power_mw,135.021
barbel_rfc-compact-eco2,region_overhead_cycles,7
barbel_rfc-compact-eco2,setup_slack_ns,0.312861
barbel_rfc-compact-eco2,synth_cells,31859
barbel_rfc-compact-eco2,timed_endpoints,43301
barbel_rfc-compact-eco2,wire_length_um,5.24816e+06
barbel_rfc-deep,bench_capture_from_ns,11375.2
barbel_rfc-deep,bench_capture_to_ns,29253.8
barbel_rfc-deep,bench_dense_from_ns,171220
barbel_rfc-deep,bench_dense_to_ns,189099
barbel_rfc-deep,bench_idle_from_ns,290341
barbel_rfc-deep,bench_idle_to_ns,324262
barbel_rfc-deep,bench_lanes,4
barbel_rfc-deep,bench_region_cycles,1031
barbel_rfc-deep,cell_area_um2,715752
barbel_rfc-deep,core_area_um2,5.59e+06
barbel_rfc-deep,die_area_um2,5.80062e+06
barbel_rfc-deep,excepted_endpoints,3822
barbel_rfc-deep,exceptions,14
barbel_rfc-deep,hold_slack_ns,0.042878
barbel_rfc-deep,max_delays_ns,48.7
barbel_rfc-deep,period_ns,8.7
barbel_rfc-deep,power_mw,124.641
barbel_rfc-deep,region_overhead_cycles,7
barbel_rfc-deep,setup_slack_ns,0.982985
barbel_rfc-deep,synth_cells,32594
barbel_rfc-deep,timed_endpoints,44576
barbel_rfc-deep,wire_length_um,5.8047e+06
barbel_rfc-eco1,bench_lanes,4
barbel_rfc-eco1,bench_region_cycles,519
barbel_rfc-eco1,cell_area_um2,686202
barbel_rfc-eco1,core_area_um2,3.62511e+06
barbel_rfc-eco1,die_area_um2,3.79215e+06
barbel_rfc-eco1,excepted_endpoints,3568
barbel_rfc-eco1,exceptions,14
barbel_rfc-eco1,hold_slack_ns,0.055657
barbel_rfc-eco1,max_delays_ns,48.7
barbel_rfc-eco1,period_ns,8.7
barbel_rfc-eco1,power_mw,132.744
barbel_rfc-eco1,region_overhead_cycles,7
barbel_rfc-eco1,setup_slack_ns,1.46042
barbel_rfc-eco1,synth_cells,31723
barbel_rfc-eco1,timed_endpoints,43257
barbel_rfc-eco1,wire_length_um,5.01691e+06
barbel_rfc-eco1-eco2,bench_lanes,4
barbel_rfc-eco1-eco2,bench_region_cycles,519
barbel_rfc-eco1-eco2,cell_area_um2,686202
barbel_rfc-eco1-eco2,core_area_um2,3.62511e+06
barbel_rfc-eco1-eco2,die_area_um2,3.79215e+06
barbel_rfc-eco1-eco2,excepted_endpoints,3596
barbel_rfc-eco1-eco2,exceptions,14
barbel_rfc-eco1-eco2,hold_slack_ns,0.055822
barbel_rfc-eco1-eco2,max_delays_ns,48.7
barbel_rfc-eco1-eco2,period_ns,8.7
barbel_rfc-eco1-eco2,power_mw,132.739
barbel_rfc-eco1-eco2,region_overhead_cycles,7
barbel_rfc-eco1-eco2,setup_slack_ns,1.46042
barbel_rfc-eco1-eco2,synth_cells,31859
barbel_rfc-eco1-eco2,timed_endpoints,43301
barbel_rfc-eco1-eco2,wire_length_um,5.02047e+06
barbel_rfc-eco2,bench_lanes,4
barbel_rfc-eco2,bench_region_cycles,519
barbel_rfc-eco2,cell_area_um2,686202
barbel_rfc-eco2,core_area_um2,3.62511e+06
barbel_rfc-eco2,die_area_um2,3.79215e+06
barbel_rfc-eco2,excepted_endpoints,3594
barbel_rfc-eco2,exceptions,14
barbel_rfc-eco2,hold_slack_ns,0.055807
barbel_rfc-eco2,max_delays_ns,48.7
barbel_rfc-eco2,period_ns,8.7
barbel_rfc-eco2,power_mw,132.737
barbel_rfc-eco2,region_overhead_cycles,7
barbel_rfc-eco2,setup_slack_ns,1.49735
barbel_rfc-eco2,synth_cells,31974
barbel_rfc-eco2,timed_endpoints,43292
barbel_rfc-eco2,wire_length_um,5.01875e+06
barbel_rfc-fast,bench_lanes,4
barbel_rfc-fast,bench_region_cycles,519
barbel_rfc-fast,cell_area_um2,696679
barbel_rfc-fast,core_area_um2,3.03192e+06
barbel_rfc-fast,die_area_um2,3.18354e+06
barbel_rfc-fast,excepted_endpoints,3568
barbel_rfc-fast,exceptions,14
barbel_rfc-fast,hold_slack_ns,0.080488
barbel_rfc-fast,max_delays_ns,47.5
barbel_rfc-fast,period_ns,7.5
barbel_rfc-fast,power_mw,158.559
barbel_rfc-fast,region_overhead_cycles,7
barbel_rfc-fast,setup_slack_ns,0.606639
barbel_rfc-fast,synth_cells,31815
barbel_rfc-fast,timed_endpoints,43257
barbel_rfc-fast,wire_length_um,5.26122e+06
barbel_rfc-fast-eco2,bench_lanes,4
barbel_rfc-fast-eco2,bench_region_cycles,519
barbel_rfc-fast-eco2,cell_area_um2,696679
barbel_rfc-fast-eco2,core_area_um2,3.03192e+06
barbel_rfc-fast-eco2,die_area_um2,3.18354e+06
barbel_rfc-fast-eco2,excepted_endpoints,3596
barbel_rfc-fast-eco2,exceptions,14
barbel_rfc-fast-eco2,hold_slack_ns,0.082567
barbel_rfc-fast-eco2,max_delays_ns,47.5
barbel_rfc-fast-eco2,period_ns,7.5
barbel_rfc-fast-eco2,power_mw,158.548
barbel_rfc-fast-eco2,region_overhead_cycles,7
barbel_rfc-fast-eco2,setup_slack_ns,0.606553
barbel_rfc-fast-eco2,synth_cells,31810
barbel_rfc-fast-eco2,timed_endpoints,43301
barbel_rfc-fast-eco2,wire_length_um,5.26438e+06
barbel_rfc-lowpower,bench_capture_from_ns,6033.75
barbel_rfc-lowpower,bench_capture_to_ns,13766.2
barbel_rfc-lowpower,bench_dense_from_ns,118856
barbel_rfc-lowpower,bench_dense_to_ns,126589
barbel_rfc-lowpower,bench_idle_from_ns,165116
barbel_rfc-lowpower,bench_idle_to_ns,194359
barbel_rfc-lowpower,bench_lanes,4
barbel_rfc-lowpower,bench_region_cycles,519
barbel_rfc-lowpower,cell_area_um2,703256
barbel_rfc-lowpower,core_area_um2,3.03192e+06
barbel_rfc-lowpower,die_area_um2,3.18354e+06
barbel_rfc-lowpower,excepted_endpoints,3632
barbel_rfc-lowpower,exceptions,14
barbel_rfc-lowpower,hold_slack_ns,0.08508
barbel_rfc-lowpower,max_delays_ns,47.5
barbel_rfc-lowpower,period_ns,7.5
barbel_rfc-lowpower,power_mw,118.979
barbel_rfc-lowpower,region_overhead_cycles,7
barbel_rfc-lowpower,setup_slack_ns,0.151704
barbel_rfc-lowpower,synth_cells,32052
barbel_rfc-lowpower,timed_endpoints,43461
barbel_rfc-lowpower,wire_length_um,5.12833e+06
barbel_rfc-lowpower-eco2,bench_capture_from_ns,6033.75
barbel_rfc-lowpower-eco2,bench_capture_to_ns,13766.2
barbel_rfc-lowpower-eco2,bench_dense_from_ns,118856
barbel_rfc-lowpower-eco2,bench_dense_to_ns,126589
barbel_rfc-lowpower-eco2,bench_idle_from_ns,165116
barbel_rfc-lowpower-eco2,bench_idle_to_ns,194359
barbel_rfc-lowpower-eco2,bench_lanes,4
barbel_rfc-lowpower-eco2,bench_region_cycles,519
barbel_rfc-lowpower-eco2,cell_area_um2,703256
barbel_rfc-lowpower-eco2,core_area_um2,3.03192e+06
barbel_rfc-lowpower-eco2,die_area_um2,3.18354e+06
barbel_rfc-lowpower-eco2,excepted_endpoints,3660
barbel_rfc-lowpower-eco2,exceptions,14
barbel_rfc-lowpower-eco2,hold_slack_ns,0.085361
barbel_rfc-lowpower-eco2,max_delays_ns,47.5
barbel_rfc-lowpower-eco2,period_ns,7.5
barbel_rfc-lowpower-eco2,power_mw,118.971
barbel_rfc-lowpower-eco2,region_overhead_cycles,7
barbel_rfc-lowpower-eco2,setup_slack_ns,0.151656
barbel_rfc-lowpower-eco2,synth_cells,32097
barbel_rfc-lowpower-eco2,timed_endpoints,43505
barbel_rfc-lowpower-eco2,wire_length_um,5.13215e+06
