name,figure,value
blw_pair,bench_loop_latency_cycles,5
blw_pair,bench_symbols_per_cycle,1
blw_pair,bench_wake_latency_cycles,12
blw_pair,cell_area_um2,305420
blw_pair,core_area_um2,928554
blw_pair,die_area_um2,939088
blw_pair,excepted_endpoints,0
blw_pair,exceptions,4
blw_pair,hold_slack_ns,0.087775
blw_pair,period_ns,8
blw_pair,power_mw,48.4374
blw_pair,setup_slack_ns,0.278663
blw_pair,synth_cells,9264
blw_pair,timed_endpoints,18124
blw_pair,wire_length_um,612599
blw_top,bench_loop_latency_cycles,5
blw_top,bench_symbols_per_cycle,1
blw_top,bench_wake_latency_cycles,12
blw_top,cell_area_um2,219766
blw_top,core_area_um2,4.75973e+06
blw_top,die_area_um2,4.75973e+06
blw_top,excepted_endpoints,4040
blw_top,exceptions,20
blw_top,hold_slack_ns,0.021351
blw_top,max_delays_ns,8
blw_top,period_ns,8
blw_top,power_mw,210.42
blw_top,setup_slack_ns,0.290146
blw_top,synth_cells,7481
blw_top,timed_endpoints,13255
blw_top,wire_length_um,1.84168e+06
