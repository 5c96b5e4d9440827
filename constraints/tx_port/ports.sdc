# Slice ports and variation

# Port drive and load
# Leave the drivers out of the slice's timing views, because the top already times its own drivers into the slice pins.
if {![info exists ::block_view] || !$::block_view} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock_arrival [at_mean_arrival core_clk]

# Read port, register bus and time
# These ports are registered at both ends. Of the 8 ns cycle the top takes 5.2 ns, for its
# register, up to 1.6 mm of buffered wire along the north strip and its share of skew, and
# the slice keeps 2.8 ns between its pins and its entry or output registers.
set slice_inputs [get_ports {rd_req_credit rd_rvalid rd_rkind* rd_rdata* rd_rresp* rd_rlast csr_req csr_we csr_addr* csr_wdata* time_ns*}]
set slice_outputs [get_ports {rd_req_valid rd_req_kind* rd_req_addr* rd_req_len* csr_ack csr_rdata* csr_err}]
set_input_delay {*}$core_clock_arrival -max 5.2 $slice_inputs
set_input_delay {*}$core_clock_arrival -min 0.0 $slice_inputs
set_output_delay {*}$core_clock_arrival -max 5.2 $slice_outputs
set_output_delay {*}$core_clock_arrival -min 0.0 $slice_outputs

# Port transmit
# The top's 3.2 ns at its south pins leaves 0.4 ns for the 20 um to the slice's GMII gap and its output buffers.
set_output_delay {*}$core_clock_arrival -max 3.6 [get_ports gmii_*]
set_output_delay {*}$core_clock_arrival -min 0.0 [get_ports gmii_*]

# Asynchronous reset
# The raw reset is asserted without a clock and released through the slice's reset synchronizer, so it is bounded to one cycle of wire and not held to a clock edge.
# The top's wire to the farthest slice takes up to 2.4 ns of that cycle.
set_max_delay 5.6 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
