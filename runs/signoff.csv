name,figure,value
tsn_tx,bench_cycles_per_frame,84
tsn_tx,bench_gate_open_latency_cycles,7
tsn_tx,cell_area_um2,126507
tsn_tx,core_area_um2,6.96548e+06
tsn_tx,die_area_um2,6.9696e+06
tsn_tx,excepted_endpoints,852
tsn_tx,exceptions,10
tsn_tx,hold_slack_ns,0.123951
tsn_tx,max_delays_ns,8
tsn_tx,period_ns,8
tsn_tx,power_mw,90.2318
tsn_tx,setup_slack_ns,1.22398
tsn_tx,synth_cells,3381
tsn_tx,timed_endpoints,6235
tsn_tx,wire_length_um,1.65326e+06
tsn_tx_b,bench_cycles_per_frame,84
tsn_tx_b,bench_gate_open_latency_cycles,7
tsn_tx_b,cell_area_um2,126507
tsn_tx_b,core_area_um2,6.96548e+06
tsn_tx_b,die_area_um2,6.9696e+06
tsn_tx_b,excepted_endpoints,852
tsn_tx_b,exceptions,10
tsn_tx_b,hold_slack_ns,0.1239
tsn_tx_b,max_delays_ns,8
tsn_tx_b,period_ns,8
tsn_tx_b,power_mw,90.2405
tsn_tx_b,setup_slack_ns,1.22398
tsn_tx_b,synth_cells,3381
tsn_tx_b,timed_endpoints,6235
tsn_tx_b,wire_length_um,1.65326e+06
tx_port,bench_cycles_per_frame,84
tx_port,bench_gate_open_latency_cycles,7
tx_port,cell_area_um2,691372
tx_port,core_area_um2,1.50647e+06
tx_port,die_area_um2,1.5093e+06
tx_port,excepted_endpoints,9284
tx_port,exceptions,6
tx_port,hold_slack_ns,0.034641
tx_port,max_delays_ns,5.6
tx_port,period_ns,8
tx_port,power_mw,20.4499
tx_port,setup_slack_ns,0.394956
tx_port,synth_cells,30835
tx_port,timed_endpoints,32447
tx_port,wire_length_um,2.7864e+06
tx_port_b,bench_cycles_per_frame,84
tx_port_b,bench_gate_open_latency_cycles,7
tx_port_b,cell_area_um2,691372
tx_port_b,core_area_um2,1.50647e+06
tx_port_b,die_area_um2,1.5093e+06
tx_port_b,excepted_endpoints,9284
tx_port_b,exceptions,6
tx_port_b,hold_slack_ns,0.034727
tx_port_b,max_delays_ns,5.6
tx_port_b,period_ns,8
tx_port_b,power_mw,20.4521
tx_port_b,setup_slack_ns,0.39534
tx_port_b,synth_cells,30904
tx_port_b,timed_endpoints,32449
tx_port_b,wire_length_um,2.78933e+06
