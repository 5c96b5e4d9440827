name,figure,value
tsn_tx,bench_cycles_per_frame,84
tsn_tx,bench_gate_open_latency_cycles,7
tsn_tx,cell_area_um2,128238
tsn_tx,core_area_um2,6.96548e+06
tsn_tx,die_area_um2,6.9696e+06
tsn_tx,excepted_endpoints,844
tsn_tx,exceptions,10
tsn_tx,hold_slack_ns,0.11568
tsn_tx,max_delays_ns,8
tsn_tx,period_ns,8
tsn_tx,power_mw,87.9111
tsn_tx,setup_slack_ns,1.1401
tsn_tx,synth_cells,3381
tsn_tx,timed_endpoints,6219
tsn_tx,wire_length_um,1.66842e+06
tsn_tx_b,bench_cycles_per_frame,84
tsn_tx_b,bench_gate_open_latency_cycles,7
tsn_tx_b,cell_area_um2,128238
tsn_tx_b,core_area_um2,6.96548e+06
tsn_tx_b,die_area_um2,6.9696e+06
tsn_tx_b,excepted_endpoints,844
tsn_tx_b,exceptions,10
tsn_tx_b,hold_slack_ns,0.11568
tsn_tx_b,max_delays_ns,8
tsn_tx_b,period_ns,8
tsn_tx_b,power_mw,87.9207
tsn_tx_b,setup_slack_ns,1.1401
tsn_tx_b,synth_cells,3381
tsn_tx_b,timed_endpoints,6219
tsn_tx_b,wire_length_um,1.66842e+06
tx_port,bench_cycles_per_frame,84
tx_port,bench_gate_open_latency_cycles,7
tx_port,cell_area_um2,642829
tx_port,core_area_um2,1.50647e+06
tx_port,die_area_um2,1.5093e+06
tx_port,excepted_endpoints,8206
tx_port,exceptions,6
tx_port,hold_slack_ns,0.022424
tx_port,max_delays_ns,5.6
tx_port,period_ns,8
tx_port,power_mw,19.885
tx_port,setup_slack_ns,0.153473
tx_port,synth_cells,28274
tx_port,timed_endpoints,29317
tx_port,wire_length_um,2.86548e+06
tx_port_b,bench_cycles_per_frame,84
tx_port_b,bench_gate_open_latency_cycles,7
tx_port_b,cell_area_um2,642829
tx_port_b,core_area_um2,1.50647e+06
tx_port_b,die_area_um2,1.5093e+06
tx_port_b,excepted_endpoints,8206
tx_port_b,exceptions,6
tx_port_b,hold_slack_ns,0.022423
tx_port_b,max_delays_ns,5.6
tx_port_b,period_ns,8
tx_port_b,power_mw,19.8874
tx_port_b,setup_slack_ns,0.15476
tx_port_b,synth_cells,28222
tx_port_b,timed_endpoints,29319
tx_port_b,wire_length_um,2.86916e+06
