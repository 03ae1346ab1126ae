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
barbel_rfc,power_mw,90.608
barbel_rfc,region_overhead_cycles,7
barbel_rfc,setup_slack_ns,1.49848
barbel_rfc,synth_cells,31924
barbel_rfc,timed_endpoints,43248
barbel_rfc,wire_length_um,5.01518e+06
