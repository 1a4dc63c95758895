// Clock root multiplexer
module clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // Keep one library cell at the root so that the tree starts on a known pin
  sg13g2_mux2_2 u_mux (
    .A0(clk_functional),
    .A1(clk_scan),
    .S(scan_mode),
    .X(clk_out)
  );

endmodule
