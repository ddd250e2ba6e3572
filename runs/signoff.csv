name,figure,value
lock_manager,bench_grant_latency_max,7
lock_manager,bench_grant_latency_min,7
lock_manager,bench_requests_per_cycle,1
lock_manager,cell_area_um2,299221
lock_manager,core_area_um2,5.03869e+06
lock_manager,die_area_um2,5.13689e+06
lock_manager,excepted_endpoints,7052
lock_manager,exceptions,10
lock_manager,grant_latency_spread,0
lock_manager,hold_slack_ns,0.094935
lock_manager,max_delays_ns,12.5
lock_manager,period_ns,12.5
lock_manager,power_mw,121.969
lock_manager,setup_slack_ns,-0.125603
lock_manager,synth_cells,15411
lock_manager,timed_endpoints,25595
lock_manager,wire_length_um,2.10414e+06
