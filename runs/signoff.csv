name,figure,value
grant_scheduler,bench_grant_interval_cycles,3
grant_scheduler,bench_grant_latency_cycles,10
grant_scheduler,cell_area_um2,9224.85
grant_scheduler,core_area_um2,47987.6
grant_scheduler,die_area_um2,55532.3
grant_scheduler,excepted_endpoints,280
grant_scheduler,exceptions,20
grant_scheduler,hold_slack_ns,0.007002
grant_scheduler,max_delays_ns,11.111
grant_scheduler,period_ns,1.111
grant_scheduler,power_mw,88.0396
grant_scheduler,setup_slack_ns,0.142454
grant_scheduler,synth_cells,59053
grant_scheduler,timed_endpoints,38426
grant_scheduler,wire_length_um,589159
