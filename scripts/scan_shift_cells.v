// Scan clock gate model
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
