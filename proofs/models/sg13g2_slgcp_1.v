// Model of the kit's clock gate for the mutation proofs, written from its Liberty function: a
// latch that is open while CLK is low takes GATE or SCE, and GCLK is CLK and the latch.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
