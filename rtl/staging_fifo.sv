// Write staging buffer
module staging_fifo
  import tsn_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = STAGE_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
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

  // Load each entry through its own clock gate, which saves the hold
  // multiplexer of every bit. The entries have no reset and are read only
  // while the count says they hold a word, so the gates need not open
  // during reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PW'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign words[i] = word;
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
  assert property (@(posedge clk) disable iff (!rst_n || clear) push && !pop |-> count != CW'(DEPTH))
    else $error("%m overflow");
  assert property (@(posedge clk) disable iff (!rst_n || clear) pop |-> count != '0)
    else $error("%m underflow");

endmodule
