// Stream partition
module stream_partition
  import concentrator_pkg::*;
(
  // Clocks and resets
  input  logic                             clk_core,
  input  logic                             clk_fe,
  input  logic                             rst_core_n,
  input  logic                             rst_fe_n,

  // Streams, west edge
  input  logic [63:0]                      fe_word_a,
  input  logic [63:0]                      fe_word_b,

  // Configuration and resync
  input  logic                             cfg_resync,
  input  logic [7:0]                       cfg_window_a,
  input  logic [7:0]                       cfg_window_b,

  // Burst commands from the scheduler
  input  logic                             burst_start,
  input  logic [6:0]                       burst_block,
  input  logic [1:0]                       burst_mask,
  input  logic                             burst_clear,

  // Block counts
  output logic                             done_valid_a,
  output logic [6:0]                       done_block_a,
  output logic                             done_valid_b,
  output logic [6:0]                       done_block_b,

  // Finished list
  output logic                             list_valid,
  output logic [LIST_DEPTH*ENTRY_BITS-1:0] list_entries,
  output logic [4:0]                       list_count,
  output logic                             list_overflow,
  output logic                             list_error,
  output logic                             list_check,

  // Scan
  input  logic                             scan_en,
  input  logic [PARTITION_CHAINS-1:0]      scan_in,
  output logic [PARTITION_CHAINS-1:0]      scan_out
);

endmodule
