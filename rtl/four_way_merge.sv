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
  output logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0]     merged_entries,
  output logic [4:0]                                  merged_count,
  output logic                                        merged_lost,
  output logic                                        merged_error,
  output logic                                        merged_check
);

  localparam int BITS = ENTRY_BITS + 3;
  localparam int LIST_BITS = LIST_DEPTH * ENTRY_BITS;
  localparam int MERGED_BITS = FRAME_RECORDS * BITS;

  logic                   capture_valid;
  logic [PARTITIONS*LIST_BITS-1:0] list_entries_q;
  logic [5*PARTITIONS-1:0]         list_count_q;
  logic [MERGED_BITS-1:0] ranked [PARTITIONS];

  logic                   upper_valid;
  logic [MERGED_BITS-1:0] upper_entries;
  logic [4:0]             upper_count;
  logic                   upper_dropped;
  logic                   lower_valid;
  logic [MERGED_BITS-1:0] lower_entries;
  logic [4:0]             lower_count;
  logic                   lower_dropped;
  logic                   final_dropped;

  // Mark the list capture. Every partition takes the same bursts, so the
  // valid bit of partition 0 stands for all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= list_valid[0] && !clear;
    end
  end

  // Register each partition's list at the merge inputs in the cycle that
  // its list_valid is high. A partition loads its list on the edge that
  // raises list_valid and holds it until the next block, so the merge sees
  // the same list as the partition outputs, and the paths from the
  // partitions end here with no clock skew against them. Each partition's
  // registers take their own enable, so that synthesis gives each group a
  // clock gate beside its partition. After a core reset the registers hold
  // X until the first list, which nothing reads before capture_valid.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_capture
    always_ff @(posedge clk) begin
      if (list_valid[p]) begin
        list_entries_q[LIST_BITS*p +: LIST_BITS] <= list_entries[LIST_BITS*p +: LIST_BITS];
        list_count_q[5*p +: 5] <= list_count[5*p +: 5];
      end
    end
  end

  // Build a ranked entry. From the top bit down it holds the magnitude of the
  // bend, crossing, front-end id, strip, bend sign and z. The merges and the
  // packer read this layout.
  function automatic logic [BITS-1:0] rank_entry(input logic [1:0] partition, input logic [ENTRY_BITS-1:0] entry);
    logic [3:0] bend;
    logic [3:0] magnitude;
    bend = entry[6:3];
    magnitude = bend[3] ? 4'(-bend) : bend;
    return {magnitude, entry[18:16], partition, entry[15], entry[14:7], bend[3], entry[2:0]};
  endfunction

  // Rank each entry once. An absent place gets magnitude 15 and sorts behind
  // every stub.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_rank
    always_comb begin
      ranked[p] = '0;
      for (int e = 0; e < FRAME_RECORDS; e++) begin
        ranked[p][BITS*e + BITS-1 -: 4] = 4'd15;
      end
      for (int e = 0; e < LIST_DEPTH; e++) begin
        if (5'(e) < list_count_q[5*p +: 5]) begin
          ranked[p][BITS*e +: BITS] = rank_entry(2'(p), list_entries_q[LIST_BITS*p + ENTRY_BITS*e +: ENTRY_BITS]);
        end
      end
    end
  end

  // Merge partitions 0 and 1, and 2 and 3. The ranking and two compare
  // levels run from the input registers to the first register. The fifth
  // level runs in the final merge's first cycle.
  list_merge #(
    .FRONT_LEVELS(2)
  ) u_merge_upper (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(capture_valid),
    .first_entries(ranked[0]),
    .first_count(list_count_q[4:0]),
    .second_entries(ranked[1]),
    .second_count(list_count_q[9:5]),
    .out_valid(upper_valid),
    .out_entries(upper_entries),
    .out_count(upper_count),
    .out_dropped(upper_dropped)
  );

  list_merge #(
    .FRONT_LEVELS(2)
  ) u_merge_lower (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(capture_valid),
    .first_entries(ranked[2]),
    .first_count(list_count_q[14:10]),
    .second_entries(ranked[3]),
    .second_count(list_count_q[19:15]),
    .out_valid(lower_valid),
    .out_entries(lower_entries),
    .out_count(lower_count),
    .out_dropped(lower_dropped)
  );

  // Merge the two halves. The halves lie beside partitions 1 and 2, so the
  // first register takes the halves' last level and one compare level after
  // the long wires, and the last two levels run in the packing cycle.
  list_merge #(
    .FRONT_LEVELS(1)
  ) u_merge_final (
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

  // Collect the block status. The partition outputs and the merge counts
  // hold until the next block, so the packer reads them in place.
  assign merged_lost = |list_overflow || upper_dropped || lower_dropped || final_dropped;
  assign merged_error = |list_error;
  assign merged_check = |list_check;

endmodule
