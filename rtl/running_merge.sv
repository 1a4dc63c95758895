// Running merge
module running_merge
  import concentrator_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 burst_begin,
  input  logic                                 burst_clear,

  input  logic                                 batch_valid,
  input  logic                                 batch_last,
  input  logic [5:0][3:0]                      batch_score,
  input  logic [5:0][ENTRY_BITS-1:0]           batch_entry,

  input  logic                                 block_error,
  input  logic                                 block_check,

  output logic                                 list_valid,
  output logic [LIST_DEPTH*ENTRY_BITS-1:0]     list_entries,
  output logic [4:0]                           list_count,
  output logic                                 list_overflow,
  output logic                                 list_error,
  output logic                                 list_check
);

  // Slot LIST_DEPTH is the first position that falls off the list. Only its
  // score is formed, and only to set the overflow flag.
  localparam int SLOTS = LIST_DEPTH + 1;

  // A score is 15 minus the absolute bend for a valid stub and 0 for an
  // empty slot, so a cleared list is all zeros and sorts behind every stub.
  logic [LIST_DEPTH-1:0][3:0]            list_score;
  logic [LIST_DEPTH-1:0][ENTRY_BITS-1:0] list_entry;
  logic                                  overflow;

  // Compare every batch stub with every list entry. A stub goes ahead only
  // on a strictly higher score, so the older entry wins a tie.
  logic [LIST_DEPTH-1:0][5:0] batch_ahead;

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_compare
    for (genvar j = 0; j < 6; j++) begin : g_batch
      assign batch_ahead[i][j] = batch_score[j] > list_score[i];
    end
  end

  // Decode each output position from the comparison thermometers. Entry i
  // lands at slot i plus the number of stubs ahead of it, and stub j at slot
  // j plus the number of entries ahead of it.
  logic [SLOTS-1:0][LIST_DEPTH-1:0] take_list;
  logic [SLOTS-1:0][5:0]            take_batch;

  for (genvar p = 0; p < SLOTS; p++) begin : g_take
    for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list
      if (p < i || p > i + 6) begin : g_never
        assign take_list[p][i] = 1'b0;
      end else if (p == i) begin : g_first
        assign take_list[p][i] = ~batch_ahead[i][0];
      end else if (p == i + 6) begin : g_last
        assign take_list[p][i] = batch_ahead[i][5];
      end else begin : g_between
        assign take_list[p][i] = batch_ahead[i][p-i-1] & ~batch_ahead[i][p-i];
      end
    end
    for (genvar j = 0; j < 6; j++) begin : g_batch
      if (p < j) begin : g_never
        assign take_batch[p][j] = 1'b0;
      end else if (p == j) begin : g_first
        assign take_batch[p][j] = batch_ahead[0][j];
      end else if (p == j + LIST_DEPTH) begin : g_last
        assign take_batch[p][j] = ~batch_ahead[LIST_DEPTH-1][j];
      end else begin : g_between
        assign take_batch[p][j] = ~batch_ahead[p-j-1][j] & batch_ahead[p-j][j];
      end
    end
  end

  // Turn the list and the batch into bit columns
  logic [3:0][LIST_DEPTH-1:0]            list_score_column;
  logic [ENTRY_BITS-1:0][LIST_DEPTH-1:0] list_entry_column;
  logic [3:0][5:0]                       batch_score_column;
  logic [ENTRY_BITS-1:0][5:0]            batch_entry_column;

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list_column
    for (genvar b = 0; b < 4; b++) begin : g_score
      assign list_score_column[b][i] = list_score[i][b];
    end
    for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_entry
      assign list_entry_column[b][i] = list_entry[i][b];
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_batch_column
    for (genvar b = 0; b < 4; b++) begin : g_score
      assign batch_score_column[b][j] = batch_score[j][b];
    end
    for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_entry
      assign batch_entry_column[b][j] = batch_entry[j][b];
    end
  end

  // Select every output slot
  logic [SLOTS-1:0][3:0]                 merged_score;
  logic [LIST_DEPTH-1:0][ENTRY_BITS-1:0] merged_entry;

  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_score
      assign merged_score[p][b] = |(take_list[p] & list_score_column[b]) | |(take_batch[p] & batch_score_column[b]);
    end
    if (p < LIST_DEPTH) begin : g_kept
      for (genvar b = 0; b < ENTRY_BITS; b++) begin : g_entry
        assign merged_entry[p][b] = |(take_list[p] & list_entry_column[b]) | |(take_batch[p] & batch_entry_column[b]);
      end
    end
  end

  // Update the list, and empty it at the start of a burst and on
  // burst_clear. The clear acts at the register inputs rather than in the
  // slot selects, which keeps burst_clear from the top one gate away from
  // the list registers.
  logic keep;
  logic list_enable;

  assign keep = ~(burst_clear | burst_begin);

  assign list_enable = batch_valid | burst_begin | burst_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_score <= '0;
      list_entry <= '0;
      overflow <= 1'b0;
    end else if (list_enable) begin
      list_score <= keep ? merged_score[LIST_DEPTH-1:0] : '0;
      list_entry <= keep ? merged_entry : '0;
      overflow <= keep & (overflow | (merged_score[LIST_DEPTH] != 4'd0));
    end
  end

  // Mark the list complete after the last crossing
  logic complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= batch_valid & batch_last & ~burst_clear;
    end
  end

  // Count the filled entries
  logic [LIST_DEPTH:0]        filled;
  logic [LIST_DEPTH-1:0]      last_filled;
  logic [4:0][LIST_DEPTH-1:0] count_terms;
  logic [4:0]                 count;

  assign filled[LIST_DEPTH] = 1'b0;

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_filled
    assign filled[i] = list_score[i] != 4'd0;
    assign last_filled[i] = filled[i] & ~filled[i+1];
    for (genvar k = 0; k < 5; k++) begin : g_bit
      assign count_terms[k][i] = ((i + 1) >> k) % 2 == 1 ? last_filled[i] : 1'b0;
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_count
    assign count[k] = |count_terms[k];
  end

  // Register the list at the east edge
  logic publish;

  assign publish = complete & ~burst_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= publish;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_entries <= '0;
      list_count <= '0;
      list_overflow <= 1'b0;
      list_error <= 1'b0;
      list_check <= 1'b0;
    end else if (publish) begin
      list_entries <= list_entry;
      list_count <= count;
      list_overflow <= overflow;
      list_error <= block_error;
      list_check <= block_check;
    end
  end

endmodule
