// Stub concentrator and bend sorter
module concentrator
  import concentrator_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_fe,
  input  logic                   clk_link,
  input  logic                   clk_scan,
  input  logic                   rst_core_n,
  input  logic                   rst_fe_n,
  input  logic                   rst_link_n,

  // Streams and fast commands, west edge
  input  logic [63:0]            fe_word_0,
  input  logic [63:0]            fe_word_1,
  input  logic [63:0]            fe_word_2,
  input  logic [63:0]            fe_word_3,
  input  logic [63:0]            fe_word_4,
  input  logic [63:0]            fe_word_5,
  input  logic [63:0]            fe_word_6,
  input  logic [63:0]            fe_word_7,
  input  logic [7:0]             fe_command,

  // Link, east edge
  output logic [WORD_BITS-1:0]   link_word,
  output logic                   link_strobe,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
