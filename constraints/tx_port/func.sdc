# Slice, functional mode

# core_clk
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# Hold the scan enable low so that the clock gates and scan multiplexers act functionally.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low so that every flop takes the synchronized reset.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Scan chains
# The chains also run on the functional clock. Their pins sit beside the GMII pins, so they take the same budget.
set_input_delay {*}$core_clock_arrival -max 3.6 [get_ports scan_in*]
set_input_delay {*}$core_clock_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock_arrival -max 3.6 [get_ports scan_out*]
set_output_delay {*}$core_clock_arrival -min 0.0 [get_ports scan_out*]
