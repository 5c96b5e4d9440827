// Cycle phase divider
module gate_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        dividend_bit,
  input  logic [31:0] divisor,
  input  logic [31:0] remainder,
  output logic        busy,
  output logic        done,
  output logic [31:0] next_remainder
);

  logic [6:0]  count;
  logic [32:0] trial;
  logic        fits;

  // subtract the divisor from the partial remainder with the next bit
  // The dividend's bits arrive from the most significant one, one a step, from the caller's rotating register.
  // The shifted remainder has 33 bits, but it is below twice the divisor, so 32 bits of difference suffice.
  assign trial = {1'b0, remainder[30:0], dividend_bit} - {1'b0, divisor};
  assign fits = remainder[31] | ~trial[32];

  // restore on a borrow
  assign next_remainder = fits ? trial[31:0] : {remainder[30:0], dividend_bit};

  // count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 7'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        count <= 7'd64;
        busy <= 1'b1;
      end else if (busy) begin
        count <= count - 7'd1;
        if (count == 7'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
