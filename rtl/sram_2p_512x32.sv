// Alignment SRAM wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist. Its twin for
// the 256-entry derivative, rtl/sram_2p_256x32.sv, has the same module name
// and ports but the address width, so that the partition instantiates the one in its design's file
// list with no parameter at the hardened block's instance.
module alignment_sram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port A writes and port B reads. BIST inputs are held off, the delay
  // inputs are tied high as the datasheet requires, and every bit is written.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK(write_clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(read_clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Flag a read and a write of one address on one edge
  // Every clk_fe edge is also a clk_core edge, and the macro gives no
  // defined read data for such a collision.
  always_ff @(posedge write_clk) begin
    if (write_enable && read_enable) begin
      read_write_apart: assert (write_address != read_address);
    end
  end

endmodule
