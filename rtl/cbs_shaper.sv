// Credit-based shaper
module cbs_shaper
  import tsn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_TC-1:0]       cbs_en,
  input  logic [NUM_TC-1:0][16:0] idle_slope,
  input  logic [NUM_TC-1:0][31:0] hi_credit,
  input  logic [NUM_TC-1:0][31:0] lo_credit,
  input  logic [NUM_TC-1:0]       waiting,
  input  logic [NUM_TC-1:0]       transmitting,
  output logic [NUM_TC-1:0][31:0] credit,
  output logic [NUM_TC-1:0]       credit_ok
);

  // One octet per cycle at line rate, in credit units
  localparam logic [32:0] LINE_RATE = 33'h0_0001_0000;

  logic [NUM_TC-1:0][32:0] slope;
  logic [NUM_TC-1:0][32:0] sum;
  logic [NUM_TC-1:0][31:0] bound;
  logic [NUM_TC-1:0]       below;
  logic [NUM_TC-1:0][31:0] credit_next;

  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      // Take the send slope while the queue is on the wire
      if (transmitting[q]) begin
        slope[q] = {16'd0, idle_slope[q]} - LINE_RATE;
      end else begin
        slope[q] = {16'd0, idle_slope[q]};
      end

      sum[q] = {credit[q][31], credit[q]} + slope[q];

      // Saturate at the limit that the slope heads for
      if (slope[q][32]) begin
        bound[q] = lo_credit[q];
      end else begin
        bound[q] = hi_credit[q];
      end
      below[q] = $signed(sum[q]) < $signed({bound[q][31], bound[q]});
      if (below[q] == slope[q][32]) begin
        credit_next[q] = bound[q];
      end else begin
        credit_next[q] = sum[q][31:0];
      end

      // Drop positive credit and recover negative credit up to 0 while idle
      if (!transmitting[q] && !waiting[q]) begin
        if (!credit[q][31] || !sum[q][32]) begin
          credit_next[q] = '0;
        end else begin
          credit_next[q] = sum[q][31:0];
        end
      end

      if (!cbs_en[q]) begin
        credit_next[q] = '0;
      end
    end
  end

  // Credit registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // Eligible while credit is not negative
  always_comb begin
    for (int q = 0; q < NUM_TC; q++) begin
      credit_ok[q] = !credit[q][31];
    end
  end

endmodule
