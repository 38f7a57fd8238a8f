name,figure,value
izola_acl,bench_latency_cycles,12
izola_acl,bench_lookups_per_kcycle,1000
izola_acl,cell_area_um2,8578.13
izola_acl,core_area_um2,40966.9
izola_acl,die_area_um2,42777.8
izola_acl,excepted_endpoints,0
izola_acl,exceptions,3
izola_acl,hold_slack_ns,0.011543
izola_acl,lookup_rate_mlps,1062.7
izola_acl,period_ns,0.941
izola_acl,power_mw,81.3836
izola_acl,setup_slack_ns,0.018224
izola_acl,synth_cells,49536
izola_acl,timed_endpoints,57448
izola_acl,wire_length_um,733477
izola_acl_eco1,bench_latency_cycles,12
izola_acl_eco1,bench_lookups_per_kcycle,1000
izola_acl_eco1,cell_area_um2,8593.15
izola_acl_eco1,core_area_um2,40966.9
izola_acl_eco1,die_area_um2,42777.8
izola_acl_eco1,excepted_endpoints,0
izola_acl_eco1,exceptions,3
izola_acl_eco1,hold_slack_ns,0.010932
izola_acl_eco1,lookup_rate_mlps,1062.7
izola_acl_eco1,period_ns,0.941
izola_acl_eco1,power_mw,81.4449
izola_acl_eco1,setup_slack_ns,0.018023
izola_acl_eco1,synth_cells,49705
izola_acl_eco1,timed_endpoints,57531
izola_acl_eco1,wire_length_um,735181
izola_acl_log,bench_latency_cycles,12
izola_acl_log,bench_lookups_per_kcycle,1000
izola_acl_log,cell_area_um2,9079.93
izola_acl_log,core_area_um2,40966.9
izola_acl_log,die_area_um2,42777.8
izola_acl_log,excepted_endpoints,0
izola_acl_log,exceptions,3
izola_acl_log,hold_slack_ns,0.010545
izola_acl_log,lookup_rate_mlps,1062.7
izola_acl_log,period_ns,0.941
izola_acl_log,power_mw,81.472
izola_acl_log,setup_slack_ns,0.02232
izola_acl_log,synth_cells,52535
izola_acl_log,timed_endpoints,60831
izola_acl_log,wire_length_um,730521
izola_acl_log_eco1,bench_latency_cycles,12
izola_acl_log_eco1,bench_lookups_per_kcycle,1000
izola_acl_log_eco1,cell_area_um2,9094.92
izola_acl_log_eco1,core_area_um2,40966.9
izola_acl_log_eco1,die_area_um2,42777.8
izola_acl_log_eco1,excepted_endpoints,0
izola_acl_log_eco1,exceptions,3
izola_acl_log_eco1,hold_slack_ns,0.010545
izola_acl_log_eco1,lookup_rate_mlps,1062.7
izola_acl_log_eco1,period_ns,0.941
izola_acl_log_eco1,power_mw,81.5372
izola_acl_log_eco1,setup_slack_ns,0.02232
izola_acl_log_eco1,synth_cells,52595
izola_acl_log_eco1,timed_endpoints,60914
izola_acl_log_eco1,wire_length_um,732270
