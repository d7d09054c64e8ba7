name,figure,value
blw_pair,bench_loop_latency_cycles,5
blw_pair,bench_symbols_per_cycle,1
blw_pair,bench_wake_latency_cycles,12
blw_pair,cell_area_um2,316190
blw_pair,core_area_um2,953005
blw_pair,die_area_um2,963561
blw_pair,excepted_endpoints,0
blw_pair,exceptions,5
blw_pair,hold_slack_ns,0.071714
blw_pair,period_ns,8
blw_pair,power_mw,33.6658
blw_pair,setup_slack_ns,0.251648
blw_pair,synth_cells,11124
blw_pair,timed_endpoints,31261
blw_pair,wire_length_um,838601
blw_top,bench_loop_latency_cycles,5
blw_top,bench_symbols_per_cycle,1
blw_top,bench_wake_latency_cycles,12
blw_top,cell_area_um2,226816
blw_top,core_area_um2,4.80775e+06
blw_top,die_area_um2,4.80775e+06
blw_top,excepted_endpoints,4214
blw_top,exceptions,22
blw_top,hold_slack_ns,0.044921
blw_top,max_delays_ns,8
blw_top,period_ns,8
blw_top,power_mw,151.249
blw_top,setup_slack_ns,0.950449
blw_top,synth_cells,7538
blw_top,timed_endpoints,22404
blw_top,wire_length_um,1.81909e+06
blw_top_2x2,bench_loop_latency_cycles,5
blw_top_2x2,bench_symbols_per_cycle,1
blw_top_2x2,bench_wake_latency_cycles,12
blw_top_2x2,cell_area_um2,214896
blw_top_2x2,core_area_um2,4.76216e+06
blw_top_2x2,die_area_um2,4.76216e+06
blw_top_2x2,excepted_endpoints,4194
blw_top_2x2,exceptions,22
blw_top_2x2,hold_slack_ns,0.061348
blw_top_2x2,max_delays_ns,8
blw_top_2x2,period_ns,8
blw_top_2x2,power_mw,148.465
blw_top_2x2,setup_slack_ns,1.42547
blw_top_2x2,synth_cells,7538
blw_top_2x2,timed_endpoints,22334
blw_top_2x2,wire_length_um,1.19999e+06
blw_top_eco,bench_loop_latency_cycles,5
blw_top_eco,bench_symbols_per_cycle,1
blw_top_eco,bench_wake_latency_cycles,12
blw_top_eco,cell_area_um2,237957
blw_top_eco,core_area_um2,4.80775e+06
blw_top_eco,die_area_um2,4.80775e+06
blw_top_eco,excepted_endpoints,4188
blw_top_eco,exceptions,20
blw_top_eco,hold_slack_ns,0.054089
blw_top_eco,max_delays_ns,8
blw_top_eco,period_ns,8
blw_top_eco,power_mw,220.984
blw_top_eco,setup_slack_ns,0.623819
blw_top_eco,synth_cells,7469
blw_top_eco,timed_endpoints,13558
blw_top_eco,wire_length_um,1.73911e+06
