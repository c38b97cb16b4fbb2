name,figure,value
cluster,bench_cycles,12596
cluster,bench_ingress_latency_cycles,9
cluster,bench_mbist_cycles,2566
cluster,bench_weights_per_cycle,5.869
cluster,bench_workload_end_ns,8874
cluster,bench_workload_start_ns,6393
cluster,cell_area_um2,3977.86
cluster,core_area_um2,162241
cluster,die_area_um2,162508
cluster,excepted_endpoints,1656
cluster,exceptions,20
cluster,hold_slack_ns,0.003338
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,239.661
cluster,setup_slack_ns,0.010092
cluster,synth_cells,21502
cluster,timed_endpoints,32760
cluster,wire_length_um,406298
pe,bench_cycles,12596
pe,bench_ingress_latency_cycles,9
pe,bench_mbist_cycles,2566
pe,bench_weights_per_cycle,5.869
pe,bench_workload_end_ns,8874
pe,bench_workload_start_ns,6393
pe,cell_area_um2,6360.23
pe,core_area_um2,21415.1
pe,die_area_um2,21499.1
pe,excepted_endpoints,760
pe,exceptions,12
pe,hold_slack_ns,0.000122
pe,max_delays_ns,1.25
pe,period_ns,1.25
pe,power_mw,38.8757
pe,setup_slack_ns,0.013675
pe,synth_cells,39950
pe,timed_endpoints,52159
pe,wire_length_um,376774
