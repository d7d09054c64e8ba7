name,figure,value
blw_pair,bench_loop_latency_cycles,5
blw_pair,bench_symbols_per_cycle,1
blw_pair,bench_wake_latency_cycles,12
blw_pair,cell_area_um2,297460
blw_pair,core_area_um2,952751
blw_pair,die_area_um2,963401
blw_pair,excepted_endpoints,0
blw_pair,exceptions,4
blw_pair,hold_slack_ns,0.068064
blw_pair,period_ns,8
blw_pair,power_mw,48.2645
blw_pair,setup_slack_ns,0.338511
blw_pair,synth_cells,9200
blw_pair,timed_endpoints,18124
blw_pair,wire_length_um,602102
