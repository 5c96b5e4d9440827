# Block ports, crossings and variation

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock_arrival [at_mean_arrival core_clk]
set reg_clock_arrival [at_mean_arrival reg_clk]

# AXI4 read manager
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_clock_arrival -max 3.6 $axi_inputs
set_input_delay {*}$core_clock_arrival -min 0.0 $axi_inputs
set_output_delay {*}$core_clock_arrival -max 3.6 $axi_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $axi_outputs

# Port transmit
set_output_delay {*}$core_clock_arrival -max 3.2 [get_ports gmii*]
set_output_delay {*}$core_clock_arrival -min 0.0 [get_ports gmii*]

# Time
set_input_delay {*}$core_clock_arrival -max 4.4 [get_ports time_ns*]
set_input_delay {*}$core_clock_arrival -min 0.0 [get_ports time_ns*]

# Register port on reg_clk
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$reg_clock_arrival -max 9.0 $cfg_inputs
set_input_delay {*}$reg_clock_arrival -min 0.0 $cfg_inputs
set_output_delay {*}$reg_clock_arrival -max 9.0 $cfg_outputs
set_output_delay {*}$reg_clock_arrival -min 0.0 $cfg_outputs

# Crossings between reg_clk and core_clk
# The register port hands its request and acknowledge through two-flop synchronizers, so each crossing is bounded to one core_clk period instead of being timed between the asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Drop hold between the asynchronous clocks, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan ports by clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set reg_scan_inputs [get_ports {scan_in[18]}]
set reg_scan_outputs [get_ports {scan_out[18]}]

# Asynchronous resets
# Both resets are asserted without a clock and released through reset synchronizers in each level, so they are bounded to one core_clk period of wire and not held to a clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
