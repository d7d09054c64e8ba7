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
