name,figure,value
izola_acl,bench_latency_cycles,12
izola_acl,bench_lookups_per_kcycle,1000
izola_acl,cell_area_um2,8646.95
izola_acl,core_area_um2,42497.8
izola_acl,die_area_um2,44349.6
izola_acl,excepted_endpoints,0
izola_acl,exceptions,3
izola_acl,hold_slack_ns,0.009774
izola_acl,lookup_rate_mlps,1062.7
izola_acl,period_ns,0.941
izola_acl,power_mw,81.067
izola_acl,setup_slack_ns,0.046189
izola_acl,synth_cells,49536
izola_acl,timed_endpoints,57448
izola_acl,wire_length_um,720389
izola_acl_log,bench_latency_cycles,12
izola_acl_log,bench_lookups_per_kcycle,1000
izola_acl_log,cell_area_um2,9118.14
izola_acl_log,core_area_um2,42497.8
izola_acl_log,die_area_um2,44349.6
izola_acl_log,excepted_endpoints,0
izola_acl_log,exceptions,3
izola_acl_log,hold_slack_ns,0.009805
izola_acl_log,lookup_rate_mlps,1062.7
izola_acl_log,period_ns,0.941
izola_acl_log,power_mw,81.903
izola_acl_log,setup_slack_ns,0.047962
izola_acl_log,synth_cells,52535
izola_acl_log,timed_endpoints,60831
izola_acl_log,wire_length_um,733903
