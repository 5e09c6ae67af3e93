name,figure,value
drawknife,bench_burst_rate,1
drawknife,bench_result_latency,9
drawknife,bench_rotation_rate,1
drawknife,bench_throughput,3.9753
drawknife,cell_area_um2,12044.2
drawknife,core_area_um2,44963.1
drawknife,die_area_um2,46825.3
drawknife,excepted_endpoints,196
drawknife,exceptions,15
drawknife,hold_slack_ns,0.008343
drawknife,max_delays_ns,0.68
drawknife,period_ns,0.68
drawknife,power_mw,109.832
drawknife,setup_slack_ns,0.014419
drawknife,synth_cells,64263
drawknife,timed_endpoints,67204
drawknife,wire_length_um,1.02451e+06
