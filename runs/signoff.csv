name,figure,value
rps_slice,bench_arrivals_per_kcycle,1000
rps_slice,bench_latency_cycles,12
rps_slice,bench_line_rate_arrivals_per_kcycle,1000
rps_slice,bench_line_rate_from_ns,4258
rps_slice,bench_line_rate_pulls_per_kcycle,1000
rps_slice,bench_line_rate_to_ns,5508
rps_slice,bench_pulls_per_kcycle,1000
rps_slice,cell_area_um2,3526.81
rps_slice,core_area_um2,8317.77
rps_slice,die_area_um2,8717.15
rps_slice,excepted_endpoints,0
rps_slice,exceptions,2
rps_slice,hold_slack_ns,0.005791
rps_slice,period_ns,1.25
rps_slice,power_mw,34.3264
rps_slice,setup_slack_ns,0.0259
rps_slice,synth_cells,18861
rps_slice,timed_endpoints,19366
rps_slice,wire_length_um,155752
rps_top,bench_arrivals_per_kcycle,1000
rps_top,bench_latency_cycles,12
rps_top,bench_line_rate_arrivals_per_kcycle,1000
rps_top,bench_line_rate_from_ns,4258
rps_top,bench_line_rate_pulls_per_kcycle,1000
rps_top,bench_line_rate_to_ns,5508
rps_top,bench_pulls_per_kcycle,1000
rps_top,cell_area_um2,3148.89
rps_top,core_area_um2,91739.3
rps_top,die_area_um2,93157
rps_top,excepted_endpoints,1446
rps_top,exceptions,8
rps_top,hold_slack_ns,0.005492
rps_top,max_delays_ns,13.75
rps_top,period_ns,1.25
rps_top,power_mw,280.099
rps_top,setup_slack_ns,0.039775
rps_top,synth_cells,13072
rps_top,timed_endpoints,19629
rps_top,wire_length_um,552215
