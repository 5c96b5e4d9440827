// Abstract models of the single-port memory macros for the mutation proofs.
// The read register loads a value on each read (A_MEN and A_REN at the clock's rising edge) and
// holds it otherwise, as the macro's output does. The value is the wire read_value, which the
// proof leaves undriven and makes an input shared by both designs. The request wire collects the
// pins that decide the macro's contents and reads, address and data only where they take effect,
// and the proof compares it between the designs in every step. While the requests agree, the two
// memories hold the same words and read the same value, so sharing that value is sound. The RTL
// ties the BIST port off.

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [7:0]       A_ADDR,
  input  [47:0]      A_DIN,
  input              A_DLY,
  output [47:0]      A_DOUT,
  input  [47:0]      A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [7:0]       A_BIST_ADDR,
  input  [47:0]      A_BIST_DIN,
  input  [47:0]      A_BIST_BM
);
  (* keep *) wire [47:0] read_value;
  (* keep *) wire [106:0] request = {A_MEN, A_MEN ? {A_WEN, A_REN, A_ADDR} : {(2 + $bits(A_ADDR)){1'b0}},
    A_MEN && A_WEN ? {A_DIN & A_BM, A_BM} : {(2 * $bits(A_DIN)){1'b0}}};
  reg [47:0] read_data;
  always @(posedge A_CLK) if (A_MEN && A_REN) read_data <= read_value;
  assign A_DOUT = read_data;
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [7:0]       A_ADDR,
  input  [63:0]      A_DIN,
  input              A_DLY,
  output [63:0]      A_DOUT,
  input  [63:0]      A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [7:0]       A_BIST_ADDR,
  input  [63:0]      A_BIST_DIN,
  input  [63:0]      A_BIST_BM
);
  (* keep *) wire [63:0] read_value;
  (* keep *) wire [138:0] request = {A_MEN, A_MEN ? {A_WEN, A_REN, A_ADDR} : {(2 + $bits(A_ADDR)){1'b0}},
    A_MEN && A_WEN ? {A_DIN & A_BM, A_BM} : {(2 * $bits(A_DIN)){1'b0}}};
  reg [63:0] read_data;
  always @(posedge A_CLK) if (A_MEN && A_REN) read_data <= read_value;
  assign A_DOUT = read_data;
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]       A_ADDR,
  input  [63:0]      A_DIN,
  input              A_DLY,
  output [63:0]      A_DOUT,
  input  [63:0]      A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]       A_BIST_ADDR,
  input  [63:0]      A_BIST_DIN,
  input  [63:0]      A_BIST_BM
);
  (* keep *) wire [63:0] read_value;
  (* keep *) wire [139:0] request = {A_MEN, A_MEN ? {A_WEN, A_REN, A_ADDR} : {(2 + $bits(A_ADDR)){1'b0}},
    A_MEN && A_WEN ? {A_DIN & A_BM, A_BM} : {(2 * $bits(A_DIN)){1'b0}}};
  reg [63:0] read_data;
  always @(posedge A_CLK) if (A_MEN && A_REN) read_data <= read_value;
  assign A_DOUT = read_data;
endmodule
