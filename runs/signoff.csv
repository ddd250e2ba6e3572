name,figure,value
lock_manager,bench_grant_latency_max,7
lock_manager,bench_grant_latency_min,7
lock_manager,bench_requests_per_cycle,1
lock_manager,cell_area_um2,329692
lock_manager,core_area_um2,5.08646e+06
lock_manager,die_area_um2,5.18512e+06
lock_manager,excepted_endpoints,8038
lock_manager,exceptions,10
lock_manager,grant_latency_spread,0
lock_manager,hold_slack_ns,0.051644
lock_manager,max_delays_ns,12.5
lock_manager,period_ns,12.5
lock_manager,power_mw,124.718
lock_manager,setup_slack_ns,0.28925
lock_manager,synth_cells,17212
lock_manager,timed_endpoints,28468
lock_manager,wire_length_um,2.22561e+06
