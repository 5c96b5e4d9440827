name,figure,value
tx_port,bench_cycles_per_frame,84
tx_port,bench_gate_open_latency_cycles,7
tx_port,cell_area_um2,824494
tx_port,core_area_um2,1.96132e+06
tx_port,die_area_um2,1.962e+06
tx_port,excepted_endpoints,11046
tx_port,exceptions,6
tx_port,hold_slack_ns,0.013938
tx_port,max_delays_ns,8
tx_port,period_ns,8
tx_port,power_mw,25.7637
tx_port,setup_slack_ns,0.692061
tx_port,synth_cells,33019
tx_port,timed_endpoints,42877
tx_port,wire_length_um,3.05225e+06
