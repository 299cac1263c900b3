name,figure,value
grant_scheduler,bench_grant_interval_cycles,3
grant_scheduler,bench_grant_latency_cycles,10
grant_scheduler,cell_area_um2,8988.61
grant_scheduler,core_area_um2,47987.6
grant_scheduler,die_area_um2,55532.3
grant_scheduler,excepted_endpoints,280
grant_scheduler,exceptions,20
grant_scheduler,hold_slack_ns,0.004663
grant_scheduler,max_delays_ns,11.111
grant_scheduler,period_ns,1.111
grant_scheduler,power_mw,87.7381
grant_scheduler,setup_slack_ns,0.048465
grant_scheduler,synth_cells,54547
grant_scheduler,timed_endpoints,38154
grant_scheduler,wire_length_um,681590
