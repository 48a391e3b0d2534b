name,figure,value
xeq_tile,bench_down_gbps,1024
xeq_tile,bench_up_gbps,1024
xeq_tile,bench_workload_end_ns,3431.5
xeq_tile,bench_workload_start_ns,431.5
xeq_tile,cell_area_um2,4832.63
xeq_tile,core_area_um2,9241.15
xeq_tile,die_area_um2,9469.3
xeq_tile,excepted_endpoints,0
xeq_tile,exceptions,2
xeq_tile,hold_slack_ns,0.004703
xeq_tile,period_ns,1
xeq_tile,power_mw,18.6709
xeq_tile,setup_slack_ns,0.057427
xeq_tile,synth_cells,16855
xeq_tile,timed_endpoints,32002
xeq_tile,wire_length_um,278734
