name,figure,value
drawknife,bench_burst_rate,1
drawknife,bench_result_latency,9
drawknife,bench_rotation_rate,1
drawknife,bench_throughput,3.9838
drawknife,bench_throughput_own_split,3.9859
drawknife,bench_workload_end_ns,1656.4
drawknife,bench_workload_start_ns,432.1
drawknife,cell_area_um2,12290.7
drawknife,core_area_um2,44963.1
drawknife,die_area_um2,46825.3
drawknife,excepted_endpoints,98
drawknife,exceptions,10
drawknife,hold_slack_ns,0.008059
drawknife,max_delays_ns,1.13
drawknife,period_ns,0.68
drawknife,power_mw,113.474
drawknife,setup_slack_ns,0.00592
drawknife,synth_cells,64263
drawknife,timed_endpoints,67198
drawknife,wire_length_um,1.02945e+06
drawknife_count,bench_burst_rate,1
drawknife_count,bench_result_latency,9
drawknife_count,bench_rotation_rate,1
drawknife_count,bench_throughput,3.9838
drawknife_count,bench_throughput_own_split,3.9859
drawknife_count,bench_workload_end_ns,1676.4
drawknife_count,bench_workload_start_ns,452.5
drawknife_count,cell_area_um2,12477.8
drawknife_count,core_area_um2,44963.1
drawknife_count,die_area_um2,46825.3
drawknife_count,excepted_endpoints,98
drawknife_count,exceptions,10
drawknife_count,hold_slack_ns,0.00806
drawknife_count,max_delays_ns,1.13
drawknife_count,period_ns,0.68
drawknife_count,power_mw,114.212
drawknife_count,setup_slack_ns,0.005934
drawknife_count,synth_cells,65201
drawknife_count,timed_endpoints,68238
drawknife_count,wire_length_um,1.05221e+06
drawknife_fast,bench_burst_rate,1
drawknife_fast,bench_result_latency,9
drawknife_fast,bench_rotation_rate,1
drawknife_fast,bench_throughput,3.9838
drawknife_fast,bench_throughput_own_split,3.9859
drawknife_fast,bench_workload_end_ns,1556.4
drawknife_fast,bench_workload_start_ns,420.4
drawknife_fast,cell_area_um2,12142.7
drawknife_fast,core_area_um2,44963.1
drawknife_fast,die_area_um2,46825.3
drawknife_fast,excepted_endpoints,98
drawknife_fast,exceptions,10
drawknife_fast,hold_slack_ns,0.00643
drawknife_fast,max_delays_ns,1.075
drawknife_fast,period_ns,0.625
drawknife_fast,power_mw,122.021
drawknife_fast,setup_slack_ns,0.004871
drawknife_fast,synth_cells,63636
drawknife_fast,timed_endpoints,68612
drawknife_fast,wire_length_um,1.03401e+06
drawknife_lp,bench_burst_rate,1
drawknife_lp,bench_result_latency,9
drawknife_lp,bench_rotation_rate,1
drawknife_lp,bench_throughput,3.9838
drawknife_lp,bench_throughput_own_split,3.9859
drawknife_lp,bench_workload_end_ns,1676.4
drawknife_lp,bench_workload_start_ns,452.5
drawknife_lp,cell_area_um2,12205.7
drawknife_lp,core_area_um2,44963.1
drawknife_lp,die_area_um2,46825.3
drawknife_lp,excepted_endpoints,98
drawknife_lp,exceptions,10
drawknife_lp,hold_slack_ns,0.005301
drawknife_lp,max_delays_ns,1.13
drawknife_lp,period_ns,0.68
drawknife_lp,power_mw,62.9864
drawknife_lp,setup_slack_ns,0.023469
drawknife_lp,synth_cells,64179
drawknife_lp,timed_endpoints,68680
drawknife_lp,wire_length_um,1.04644e+06
