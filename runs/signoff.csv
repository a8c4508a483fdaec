name,figure,value
voltri_group,bench_cycles,10829
voltri_group,cell_area_um2,1.41358e+06
voltri_group,core_area_um2,3.89298e+06
voltri_group,die_area_um2,3.94088e+06
voltri_group,excepted_endpoints,0
voltri_group,exceptions,2
voltri_group,hold_slack_ns,-0.047887
voltri_group,period_ns,8
voltri_group,power_mw,59.6894
voltri_group,setup_slack_ns,-0.186748
voltri_group,synth_cells,110019
voltri_group,timed_endpoints,52220
voltri_group,wire_length_um,4.39083e+06
voltri_group_eco,bench_cycles,10829
voltri_group_eco,cell_area_um2,1.42101e+06
voltri_group_eco,core_area_um2,3.89298e+06
voltri_group_eco,die_area_um2,3.94088e+06
voltri_group_eco,excepted_endpoints,0
voltri_group_eco,exceptions,2
voltri_group_eco,hold_slack_ns,0.015172
voltri_group_eco,period_ns,8
voltri_group_eco,power_mw,59.734
voltri_group_eco,setup_slack_ns,0.123619
voltri_group_eco,synth_cells,110019
voltri_group_eco,timed_endpoints,52220
voltri_group_eco,wire_length_um,4.39703e+06
voltri_lag,bench_cycles,9919
voltri_lag,bench_failover_return_cycles,2230
voltri_lag,bench_ingress_accept_pct,100
voltri_lag,bench_stall_words_per_cycle_pct,100
voltri_lag,bench_uplink_words_per_cycle_pct,100
voltri_lag,cell_area_um2,958818
voltri_lag,core_area_um2,1.85116e+07
voltri_lag,die_area_um2,1.85116e+07
voltri_lag,excepted_endpoints,2538
voltri_lag,exceptions,4
voltri_lag,hold_slack_ns,-0.110719
voltri_lag,max_delays_ns,24
voltri_lag,period_ns,8
voltri_lag,power_mw,327.097
voltri_lag,setup_slack_ns,-0.524108
voltri_lag,synth_cells,38315
voltri_lag,timed_endpoints,35609
voltri_lag,wire_length_um,4.4621e+06
voltri_lag_eco,bench_cycles,9919
voltri_lag_eco,bench_failover_return_cycles,2230
voltri_lag_eco,bench_ingress_accept_pct,100
voltri_lag_eco,bench_stall_words_per_cycle_pct,100
voltri_lag_eco,bench_uplink_words_per_cycle_pct,100
voltri_lag_eco,cell_area_um2,959928
voltri_lag_eco,core_area_um2,1.85116e+07
voltri_lag_eco,die_area_um2,1.85116e+07
voltri_lag_eco,excepted_endpoints,2538
voltri_lag_eco,exceptions,4
voltri_lag_eco,hold_slack_ns,0.03493
voltri_lag_eco,max_delays_ns,24
voltri_lag_eco,period_ns,8
voltri_lag_eco,power_mw,327.129
voltri_lag_eco,setup_slack_ns,-0.157374
voltri_lag_eco,synth_cells,38315
voltri_lag_eco,timed_endpoints,35609
voltri_lag_eco,wire_length_um,4.46599e+06
