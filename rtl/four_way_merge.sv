// Four-way list merge
module four_way_merge
  import concentrator_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        clear,

  // Partition lists, in partition order
  input  logic [PARTITIONS-1:0]                       list_valid,
  input  logic [PARTITIONS*LIST_DEPTH*ENTRY_BITS-1:0] list_entries,
  input  logic [5*PARTITIONS-1:0]                     list_count,
  input  logic [PARTITIONS-1:0]                       list_overflow,
  input  logic [PARTITIONS-1:0]                       list_error,
  input  logic [PARTITIONS-1:0]                       list_check,

  // Best 16 of the block and its status
  output logic                                        merged_valid,
  output logic [FRAME_RECORDS*(ENTRY_BITS+2)-1:0]     merged_entries,
  output logic [4:0]                                  merged_count,
  output logic                                        merged_lost,
  output logic                                        merged_error,
  output logic                                        merged_check
);

  localparam int BITS = ENTRY_BITS + 2;
  localparam int LIST_BITS = LIST_DEPTH * ENTRY_BITS;
  localparam int MERGED_BITS = FRAME_RECORDS * BITS;

  logic [LIST_BITS-1:0]   capture_entries [PARTITIONS];
  logic [4:0]             capture_count [PARTITIONS];
  logic [PARTITIONS-1:0]  capture_overflow;
  logic [PARTITIONS-1:0]  capture_error;
  logic [PARTITIONS-1:0]  capture_check;
  logic                   capture_valid;
  logic [MERGED_BITS-1:0] padded [PARTITIONS];

  logic                   upper_valid;
  logic [MERGED_BITS-1:0] upper_entries;
  logic [4:0]             upper_count;
  logic                   upper_dropped;
  logic                   lower_valid;
  logic [MERGED_BITS-1:0] lower_entries;
  logic [4:0]             lower_count;
  logic                   lower_dropped;
  logic                   final_dropped;

  // Capture each list beside its partition. Every partition takes the same
  // bursts, so the valid bit of partition 0 stands for all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= list_valid[0] && !clear;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_capture
    always_ff @(posedge clk) begin
      if (list_valid[p]) begin
        capture_entries[p] <= list_entries[LIST_BITS*p +: LIST_BITS];
        capture_count[p] <= list_count[5*p +: 5];
        capture_overflow[p] <= list_overflow[p];
        capture_error[p] <= list_error[p];
        capture_check[p] <= list_check[p];
      end
    end

    // Give each entry its front-end id and pad the list to 16 places
    always_comb begin
      padded[p] = '0;
      for (int e = 0; e < LIST_DEPTH; e++) begin
        padded[p][BITS*e +: BITS] = {2'(p), capture_entries[p][ENTRY_BITS*e + 15], capture_entries[p][ENTRY_BITS*e + 16 +: 3], capture_entries[p][ENTRY_BITS*e +: 15]};
      end
    end
  end

  // Merge partitions 0 and 1, and 2 and 3
  list_merge u_merge_upper (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(capture_valid),
    .first_entries(padded[0]),
    .first_count(capture_count[0]),
    .second_entries(padded[1]),
    .second_count(capture_count[1]),
    .out_valid(upper_valid),
    .out_entries(upper_entries),
    .out_count(upper_count),
    .out_dropped(upper_dropped)
  );

  list_merge u_merge_lower (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(capture_valid),
    .first_entries(padded[2]),
    .first_count(capture_count[2]),
    .second_entries(padded[3]),
    .second_count(capture_count[3]),
    .out_valid(lower_valid),
    .out_entries(lower_entries),
    .out_count(lower_count),
    .out_dropped(lower_dropped)
  );

  // Merge the two halves
  list_merge u_merge_final (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(upper_valid && lower_valid),
    .first_entries(upper_entries),
    .first_count(upper_count),
    .second_entries(lower_entries),
    .second_count(lower_count),
    .out_valid(merged_valid),
    .out_entries(merged_entries),
    .out_count(merged_count),
    .out_dropped(final_dropped)
  );

  // Collect the block status. The capture and first-level registers hold
  // until the next block, so the packer may read them directly.
  assign merged_lost = |capture_overflow || upper_dropped || lower_dropped || final_dropped;
  assign merged_error = |capture_error;
  assign merged_check = |capture_check;

endmodule
