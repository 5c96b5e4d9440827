name,figure,value
tsn_tx,bench_cycles_per_frame,84
tsn_tx,bench_gate_open_latency_cycles,7
tsn_tx,cell_area_um2,157561
tsn_tx,core_area_um2,8.88802e+06
tsn_tx,die_area_um2,8.90426e+06
tsn_tx,excepted_endpoints,948
tsn_tx,exceptions,10
tsn_tx,hold_slack_ns,0.070609
tsn_tx,max_delays_ns,8
tsn_tx,period_ns,8
tsn_tx,power_mw,117.609
tsn_tx,setup_slack_ns,1.06035
tsn_tx,synth_cells,4661
tsn_tx,timed_endpoints,8191
tsn_tx,wire_length_um,1.68411e+06
tx_port,bench_cycles_per_frame,84
tx_port,bench_gate_open_latency_cycles,7
tx_port,cell_area_um2,837502
tx_port,core_area_um2,1.96132e+06
tx_port,die_area_um2,1.962e+06
tx_port,excepted_endpoints,11086
tx_port,exceptions,6
tx_port,hold_slack_ns,0.037302
tx_port,max_delays_ns,8
tx_port,period_ns,8
tx_port,power_mw,26.4671
tx_port,setup_slack_ns,0.057427
tx_port,synth_cells,32997
tx_port,timed_endpoints,42877
tx_port,wire_length_um,3.27749e+06
