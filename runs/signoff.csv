name,figure,value
grant_scheduler,bench_grant_interval_cycles,3
grant_scheduler,bench_grant_latency_cycles,10
grant_scheduler,bench_interval_one_disabled,3.282
grant_scheduler,cell_area_um2,9413.75
grant_scheduler,core_area_um2,47987.6
grant_scheduler,die_area_um2,55532.3
grant_scheduler,excepted_endpoints,296
grant_scheduler,exceptions,20
grant_scheduler,hold_slack_ns,0.007378
grant_scheduler,max_delays_ns,11.111
grant_scheduler,period_ns,1.111
grant_scheduler,power_mw,88.2792
grant_scheduler,setup_slack_ns,0.060539
grant_scheduler,synth_cells,61435
grant_scheduler,timed_endpoints,39514
grant_scheduler,wire_length_um,609800
grant_scheduler-eco,bench_grant_interval_cycles,3
grant_scheduler-eco,bench_grant_latency_cycles,10
grant_scheduler-eco,bench_interval_one_disabled,3.282
grant_scheduler-eco,cell_area_um2,9327.66
grant_scheduler-eco,core_area_um2,47987.6
grant_scheduler-eco,die_area_um2,55532.3
grant_scheduler-eco,excepted_endpoints,296
grant_scheduler-eco,exceptions,20
grant_scheduler-eco,hold_slack_ns,0.006513
grant_scheduler-eco,max_delays_ns,11.111
grant_scheduler-eco,period_ns,1.111
grant_scheduler-eco,power_mw,88.1241
grant_scheduler-eco,setup_slack_given_up_ns,0.039474
grant_scheduler-eco,setup_slack_ns,0.102976
grant_scheduler-eco,synth_cells,58621
grant_scheduler-eco,timed_endpoints,38474
grant_scheduler-eco,wire_length_um,623984
grant_scheduler-metal,bench_grant_interval_cycles,3
grant_scheduler-metal,bench_grant_latency_cycles,10
grant_scheduler-metal,bench_interval_one_disabled,3.282
grant_scheduler-metal,cell_area_um2,9327.66
grant_scheduler-metal,core_area_um2,47987.6
grant_scheduler-metal,die_area_um2,55532.3
grant_scheduler-metal,excepted_endpoints,296
grant_scheduler-metal,exceptions,20
grant_scheduler-metal,hold_slack_ns,0.006513
grant_scheduler-metal,max_delays_ns,11.111
grant_scheduler-metal,period_ns,1.111
grant_scheduler-metal,power_mw,88.119
grant_scheduler-metal,setup_slack_given_up_ns,0
grant_scheduler-metal,setup_slack_ns,0.102976
grant_scheduler-metal,synth_cells,58554
grant_scheduler-metal,timed_endpoints,38474
grant_scheduler-metal,wire_length_um,624192
