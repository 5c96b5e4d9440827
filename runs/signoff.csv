name,figure,value
tsn_tx,bench_cycles_per_frame,84
tsn_tx,bench_gate_open_latency_cycles,7
tsn_tx,cell_area_um2,125900
tsn_tx,core_area_um2,6.9655e+06
tsn_tx,die_area_um2,6.9696e+06
tsn_tx,excepted_endpoints,844
tsn_tx,exceptions,10
tsn_tx,hold_slack_ns,0.10164
tsn_tx,max_delays_ns,8
tsn_tx,period_ns,8
tsn_tx,power_mw,102.76
tsn_tx,setup_slack_ns,1.3216
tsn_tx,synth_cells,3381
tsn_tx,timed_endpoints,6219
tsn_tx,wire_length_um,1.6652e+06
tx_port,bench_cycles_per_frame,84
tx_port,bench_gate_open_latency_cycles,7
tx_port,cell_area_um2,699330
tx_port,core_area_um2,1.5065e+06
tx_port,die_area_um2,1.5093e+06
tx_port,excepted_endpoints,9612
tx_port,exceptions,6
tx_port,hold_slack_ns,0.013459
tx_port,max_delays_ns,8
tx_port,period_ns,8
tx_port,power_mw,23.577
tx_port,setup_slack_ns,0.42171
tx_port,synth_cells,29544
tx_port,timed_endpoints,33493
tx_port,wire_length_um,3.0935e+06
tx_port_b,bench_cycles_per_frame,84
tx_port_b,bench_gate_open_latency_cycles,7
tx_port_b,cell_area_um2,699330
tx_port_b,core_area_um2,1.5065e+06
tx_port_b,die_area_um2,1.5093e+06
tx_port_b,excepted_endpoints,9612
tx_port_b,exceptions,6
tx_port_b,hold_slack_ns,0.013389
tx_port_b,max_delays_ns,8
tx_port_b,period_ns,8
tx_port_b,power_mw,23.579
tx_port_b,setup_slack_ns,0.39956
tx_port_b,synth_cells,29539
tx_port_b,timed_endpoints,33495
tx_port_b,wire_length_um,3.0696e+06
tsn_tx_b,bench_cycles_per_frame,84
tsn_tx_b,bench_gate_open_latency_cycles,7
tsn_tx_b,cell_area_um2,125900
tsn_tx_b,core_area_um2,6.9655e+06
tsn_tx_b,die_area_um2,6.9696e+06
tsn_tx_b,excepted_endpoints,844
tsn_tx_b,exceptions,10
tsn_tx_b,hold_slack_ns,0.10164
tsn_tx_b,max_delays_ns,8
tsn_tx_b,period_ns,8
tsn_tx_b,power_mw,102.77
tsn_tx_b,setup_slack_ns,1.3216
tsn_tx_b,synth_cells,3381
tsn_tx_b,timed_endpoints,6219
tsn_tx_b,wire_length_um,1.6652e+06
