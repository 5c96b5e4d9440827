# Block, scan shift mode

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test controls
# Hold the scan enable high so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high so that the reset pins reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Scan chains
set_input_delay {*}$core_clock_arrival -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock_arrival -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_clock_arrival -max 10.0 $reg_scan_inputs
set_input_delay {*}$reg_clock_arrival -min 0.0 $reg_scan_inputs
set_output_delay {*}$reg_clock_arrival -max 10.0 $reg_scan_outputs
set_output_delay {*}$reg_clock_arrival -min 0.0 $reg_scan_outputs
