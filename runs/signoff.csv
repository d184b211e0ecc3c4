name,figure,value
acl_slice,bench_completed_rate_pct,100
acl_slice,bench_latency_cycles,20
acl_slice,bench_load_accepted_pct,84.3
acl_slice,bench_load_completed_pct,84.1
acl_slice,bench_lookup_rate_pct,100
acl_slice,bench_workload_end_ns,24923.6
acl_slice,bench_workload_start_ns,16332.8
acl_slice,cell_area_um2,7498.42
acl_slice,core_area_um2,131626
acl_slice,die_area_um2,133331
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.007359
acl_slice,period_ns,0.714
acl_slice,power_mw,249.113
acl_slice,setup_slack_ns,0.019
acl_slice,synth_cells,38953
acl_slice,timed_endpoints,49330
acl_slice,wire_length_um,1.78472e+06
harrier_acl,bench_completed_rate_pct,100
harrier_acl,bench_latency_cycles,20
harrier_acl,bench_load_accepted_pct,84.3
harrier_acl,bench_load_completed_pct,84.1
harrier_acl,bench_lookup_rate_pct,100
harrier_acl,bench_workload_end_ns,24923.6
harrier_acl,bench_workload_start_ns,16332.8
harrier_acl,cell_area_um2,9646.97
harrier_acl,core_area_um2,716262
harrier_acl,die_area_um2,716262
harrier_acl,excepted_endpoints,168
harrier_acl,exceptions,8
harrier_acl,hold_slack_ns,0.006435
harrier_acl,max_delays_ns,0.357
harrier_acl,period_ns,0.714
harrier_acl,power_mw,1083.81
harrier_acl,setup_slack_ns,0.003023
harrier_acl,synth_cells,35052
harrier_acl,timed_endpoints,54606
harrier_acl,wire_length_um,2.40343e+06
