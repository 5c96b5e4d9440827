// Descriptor cache memory
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        read_q;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(en & we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // mark each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= en & ~we;
    end
  end

  // Capture read data at the macro pins through a clock gate rather than an
  // enable, so that no logic sits between the macro outputs and the D pins.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
