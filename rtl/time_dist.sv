// Time distribution
module time_dist
  import tsn_pkg::*;
(
  input  logic                              clk,
  input  logic [TIME_W-1:0]                 time_in,
  output logic [TIME_W-1:0]                 time_now,
  output logic [NUM_PORTS-1:0][TIME_W-1:0]  time_port
);

  // Time is a pure data pipeline, so it has no reset. It is valid two cycles
  // after the clock runs, long before any reset ends.

  // register time at the west pins
  always_ff @(posedge clk) begin
    time_now <= time_in;
  end

  // register one trunk stage per slice
  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      time_port[port] <= time_now;
    end
  end

endmodule
