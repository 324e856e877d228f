name,figure,value
chofu_dep,bench_bp_end_ns,1.3356e+06
chofu_dep,bench_bp_start_ns,1.1715e+06
chofu_dep,bench_deposit_rate_grouped_pct,100.01
chofu_dep,bench_deposit_rate_pct,99.99
chofu_dep,bench_deposit_rate_random_pct,100.01
chofu_dep,bench_event_stall_cycles,0
chofu_dep,bench_frame_cycles,24643
chofu_dep,cell_area_um2,484866
chofu_dep,core_area_um2,1.01791e+07
chofu_dep,deposit_rate_random_pct,100.01
chofu_dep,die_area_um2,1.02336e+07
chofu_dep,excepted_endpoints,320
chofu_dep,exceptions,14
chofu_dep,hold_slack_ns,0.010741
chofu_dep,max_delays_ns,10
chofu_dep,period_ns,10
chofu_dep,power_mw,132.79
chofu_dep,setup_slack_ns,0.661955
chofu_dep,synth_cells,20006
chofu_dep,timed_endpoints,24996
chofu_dep,wire_length_um,2.11032e+06
dep_partition,aspect_ratio,1.37241
dep_partition,bench_bp_end_ns,1.3356e+06
dep_partition,bench_bp_start_ns,1.1715e+06
dep_partition,bench_deposit_rate_grouped_pct,100.01
dep_partition,bench_deposit_rate_pct,99.99
dep_partition,bench_deposit_rate_random_pct,100.01
dep_partition,bench_event_stall_cycles,0
dep_partition,bench_frame_cycles,24643
dep_partition,cell_area_um2,522926
dep_partition,core_area_um2,1.88538e+06
dep_partition,die_area_um2,1.90886e+06
dep_partition,excepted_endpoints,0
dep_partition,exceptions,3
dep_partition,hold_slack_ns,0.001983
dep_partition,period_ns,10
dep_partition,power_mw,30.7049
dep_partition,setup_slack_ns,0.087713
dep_partition,synth_cells,36795
dep_partition,timed_endpoints,20250
dep_partition,wire_length_um,1.57895e+06
