# Slice, scan shift mode

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# Hold the scan enable high so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high so that the reset pin reaches the flops directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Scan chains
# The top's 10 ns tester budget leaves 0.5 ns for the wire between its south pins and the slice's.
set_input_delay {*}$core_clock_arrival -max 10.5 [get_ports scan_in*]
set_input_delay {*}$core_clock_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock_arrival -max 10.5 [get_ports scan_out*]
set_output_delay {*}$core_clock_arrival -min 0.0 [get_ports scan_out*]
