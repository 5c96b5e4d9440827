// Write staging buffer
module staging_fifo
  import tsn_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = STAGE_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic                             push,
  input  logic [WIDTH-1:0]                 push_data,
  input  logic                             pop,
  output logic [WIDTH-1:0]                 head_data,
  output logic                             empty,
  output logic [$clog2(DEPTH+1)-1:0]       count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] words [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;

  // store pushed words
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_ptr] <= push_data;
    end
  end

  // advance pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_data = words[read_ptr];
  assign empty = (count == '0);

  // Check that no word is lost or invented
  assert property (@(posedge clk) disable iff (clear) push && !pop |-> count != CW'(DEPTH))
    else $error("%m overflow");
  assert property (@(posedge clk) disable iff (clear) pop |-> count != '0)
    else $error("%m underflow");

endmodule
