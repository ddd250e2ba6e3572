name,figure,value
lock_manager,bench_grant_latency_max,7
lock_manager,bench_grant_latency_min,7
lock_manager,bench_requests_per_cycle,1
lock_manager,cell_area_um2,295513
lock_manager,core_area_um2,5.02932e+06
lock_manager,die_area_um2,5.12745e+06
lock_manager,excepted_endpoints,6980
lock_manager,exceptions,10
lock_manager,grant_latency_spread,0
lock_manager,hold_slack_ns,0.079937
lock_manager,max_delays_ns,12.5
lock_manager,period_ns,12.5
lock_manager,power_mw,121.284
lock_manager,setup_slack_ns,0.14274
lock_manager,synth_cells,14896
lock_manager,timed_endpoints,25359
lock_manager,wire_length_um,2.03162e+06
