name,figure,value
xeq_column,bench_down_gbps,1024
xeq_column,bench_up_gbps,1024
xeq_column,bench_workload_end_ns,3431.5
xeq_column,bench_workload_start_ns,431.5
xeq_column,cell_area_um2,2294.75
xeq_column,core_area_um2,85970.4
xeq_column,die_area_um2,86713
xeq_column,excepted_endpoints,98
xeq_column,exceptions,14
xeq_column,hold_slack_ns,0.007189
xeq_column,max_delays_ns,1
xeq_column,period_ns,1
xeq_column,power_mw,147.322
xeq_column,setup_slack_ns,0.046313
xeq_column,synth_cells,7763
xeq_column,timed_endpoints,67080
xeq_column,wire_length_um,146701
xeq_tile,bench_down_gbps,1024
xeq_tile,bench_up_gbps,1024
xeq_tile,bench_workload_end_ns,3431.5
xeq_tile,bench_workload_start_ns,431.5
xeq_tile,cell_area_um2,4318.22
xeq_tile,core_area_um2,8524.17
xeq_tile,die_area_um2,8747.07
xeq_tile,excepted_endpoints,0
xeq_tile,exceptions,2
xeq_tile,hold_slack_ns,0.001912
xeq_tile,period_ns,1
xeq_tile,power_mw,16.6427
xeq_tile,setup_slack_ns,0.075304
xeq_tile,synth_cells,16855
xeq_tile,timed_endpoints,32002
xeq_tile,wire_length_um,283776
