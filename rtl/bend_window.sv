// Bend window
module bend_window (
  input  logic             clk,

  input  logic [7:0]       window,

  input  logic             load,
  input  logic [2:0][15:0] stubs_in,
  output logic [2:0][15:0] stubs_out
);

  logic signed [3:0] upper;
  logic signed [3:0] lower;

  assign upper = window[7:4];
  assign lower = window[3:0];

  // Clear the valid bit of every stub outside the window
  logic [2:0][15:0] passed;

  for (genvar s = 0; s < 3; s++) begin : g_stub
    logic signed [3:0] bend;

    assign bend = stubs_in[s][11:8];
    assign passed[s] = {stubs_in[s][15] & (lower <= bend) & (bend <= upper), stubs_in[s][14:0]};
  end

  always_ff @(posedge clk) begin
    if (load) stubs_out <= passed;
  end

endmodule
