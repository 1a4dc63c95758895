// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage_first;
  logic stage_second;

  // Sample the pin on both edges of the reset without an asynchronous path, so
  // that assertion and release both reach the domain on a clock edge and are
  // timed into the other domains.
  always_ff @(posedge clk) begin
    stage_first <= rst_pin_n;
    stage_second <= stage_first;
  end

  // Bypass in scan so that the reset pins stay controllable
  assign rst_n = scan_mode ? rst_pin_n : stage_second;

endmodule
