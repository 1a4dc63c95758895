// Stream partition
module stream_partition
  import concentrator_pkg::*;
  import alignment_pkg::*;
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

  // Receivers
  logic        write_enable_a;
  logic [ADDRESS_BITS-1:0] write_address_a;
  logic [31:0] write_data_a_lo;
  logic [31:0] write_data_a_hi;
  logic        first_pass_a;
  logic [2:0]  first_tag_a;

  stream_receiver u_receiver_a (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .fe_word(fe_word_a),
    .resync(cfg_resync),
    .write_enable(write_enable_a),
    .write_address(write_address_a),
    .write_data_lo(write_data_a_lo),
    .write_data_hi(write_data_a_hi),
    .done_valid(done_valid_a),
    .done_block(done_block_a),
    .first_pass(first_pass_a),
    .first_tag(first_tag_a)
  );

  logic        write_enable_b;
  logic [ADDRESS_BITS-1:0] write_address_b;
  logic [31:0] write_data_b_lo;
  logic [31:0] write_data_b_hi;
  logic        first_pass_b;
  logic [2:0]  first_tag_b;

  stream_receiver u_receiver_b (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .fe_word(fe_word_b),
    .resync(cfg_resync),
    .write_enable(write_enable_b),
    .write_address(write_address_b),
    .write_data_lo(write_data_b_lo),
    .write_data_hi(write_data_b_hi),
    .done_valid(done_valid_b),
    .done_block(done_block_b),
    .first_pass(first_pass_b),
    .first_tag(first_tag_b)
  );

  // Alignment SRAMs, of the depth that the design's file list gives
  logic        read_enable_a;
  logic        read_enable_b;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [31:0] read_data_a_lo;
  logic [31:0] read_data_a_hi;
  logic [31:0] read_data_b_lo;
  logic [31:0] read_data_b_hi;

  alignment_sram u_sram_a_lo (
    .write_clk(clk_fe),
    .write_enable(write_enable_a),
    .write_address(write_address_a),
    .write_data(write_data_a_lo),
    .read_clk(clk_core),
    .read_enable(read_enable_a),
    .read_address(read_address),
    .read_data(read_data_a_lo)
  );

  alignment_sram u_sram_a_hi (
    .write_clk(clk_fe),
    .write_enable(write_enable_a),
    .write_address(write_address_a),
    .write_data(write_data_a_hi),
    .read_clk(clk_core),
    .read_enable(read_enable_a),
    .read_address(read_address),
    .read_data(read_data_a_hi)
  );

  alignment_sram u_sram_b_lo (
    .write_clk(clk_fe),
    .write_enable(write_enable_b),
    .write_address(write_address_b),
    .write_data(write_data_b_lo),
    .read_clk(clk_core),
    .read_enable(read_enable_b),
    .read_address(read_address),
    .read_data(read_data_b_lo)
  );

  alignment_sram u_sram_b_hi (
    .write_clk(clk_fe),
    .write_enable(write_enable_b),
    .write_address(write_address_b),
    .write_data(write_data_b_hi),
    .read_clk(clk_core),
    .read_enable(read_enable_b),
    .read_address(read_address),
    .read_data(read_data_b_hi)
  );

  // Burst read and checks
  logic             burst_begin;
  logic             data_valid;
  logic             crossing_valid;
  logic [2:0]       crossing;
  logic [2:0][15:0] checked_a;
  logic [2:0][15:0] checked_b;
  logic             block_error;
  logic             block_check;

  burst_reader u_reader (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .burst_start(burst_start),
    .burst_block(burst_block),
    .burst_mask(burst_mask),
    .burst_clear(burst_clear),
    .first_pass_a(first_pass_a),
    .first_tag_a(first_tag_a),
    .first_pass_b(first_pass_b),
    .first_tag_b(first_tag_b),
    .read_enable_a(read_enable_a),
    .read_enable_b(read_enable_b),
    .read_address(read_address),
    .read_data_a_lo(read_data_a_lo),
    .read_data_b_lo(read_data_b_lo),
    .read_data_a_hi(read_data_a_hi),
    .read_data_b_hi(read_data_b_hi),
    .burst_begin(burst_begin),
    .data_valid(data_valid),
    .crossing_valid(crossing_valid),
    .crossing(crossing),
    .stubs_a(checked_a),
    .stubs_b(checked_b),
    .block_error(block_error),
    .block_check(block_check)
  );

  // Bend windows
  logic [2:0][15:0] windowed_a;
  logic [2:0][15:0] windowed_b;

  bend_window u_window_a (
    .clk(clk_core),
    .window(cfg_window_a),
    .load(data_valid),
    .stubs_in(checked_a),
    .stubs_out(windowed_a)
  );

  bend_window u_window_b (
    .clk(clk_core),
    .window(cfg_window_b),
    .load(data_valid),
    .stubs_in(checked_b),
    .stubs_out(windowed_b)
  );

  // Sort and merge
  logic                       batch_valid;
  logic                       batch_last;
  logic [5:0][3:0]            batch_score;
  logic [5:0][ENTRY_BITS-1:0] batch_entry;

  six_sort u_sort (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .burst_clear(burst_clear),
    .crossing_valid(crossing_valid),
    .crossing(crossing),
    .stubs_a(windowed_a),
    .stubs_b(windowed_b),
    .batch_valid(batch_valid),
    .batch_last(batch_last),
    .batch_score(batch_score),
    .batch_entry(batch_entry)
  );

  running_merge u_merge (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .burst_begin(burst_begin),
    .burst_clear(burst_clear),
    .batch_valid(batch_valid),
    .batch_last(batch_last),
    .batch_score(batch_score),
    .batch_entry(batch_entry),
    .block_error(block_error),
    .block_check(block_check),
    .list_valid(list_valid),
    .list_entries(list_entries),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .list_error(list_error),
    .list_check(list_check)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // With fewer than 512 entries a tag and the tag 256 later share an
  // address, and the design rests on the skew bound: a write never reaches
  // an address of a block that a burst has still to read. Each stream keeps
  // in a shadow the blocks of the last two writes to every address, and a
  // burst must never use a word of its block that a later write replaced.
  // A block that was never written there, such as one read in the wrong
  // epoch, is left to the reader's age check, and so are the crossings
  // before the first tag in block 0, which the reader flags whatever they
  // hold. The shadow counts only writes since the last reset of clk_fe, and
  // the check starts after the first reset of clk_core, so that a
  // simulation that starts from random values judges none of them.
  // Only the bench reads this logic; synthesis drops it with the
  // assertions.
  if (ADDRESS_BITS < 9) begin : g_shared_addresses
    logic [6:0] written_a [1 << ADDRESS_BITS];
    logic [6:0] written_b [1 << ADDRESS_BITS];
    logic [6:0] replaced_a [1 << ADDRESS_BITS];
    logic [6:0] replaced_b [1 << ADDRESS_BITS];
    logic [(1 << ADDRESS_BITS)-1:0] written_since_reset_a;
    logic [(1 << ADDRESS_BITS)-1:0] written_since_reset_b;
    logic [(1 << ADDRESS_BITS)-1:0] replaced_since_reset_a;
    logic [(1 << ADDRESS_BITS)-1:0] replaced_since_reset_b;
    logic [6:0] reading_block;
    logic       read_fresh_a;
    logic       read_fresh_b;
    logic       data_fresh_a;
    logic       data_fresh_b;
    logic       reset_seen = 1'b0;

    // Record the block of each write: its age and the address's block
    always_ff @(posedge clk_fe) begin
      if (!rst_fe_n) begin
        written_since_reset_a <= '0;
        written_since_reset_b <= '0;
        replaced_since_reset_a <= '0;
        replaced_since_reset_b <= '0;
      end else begin
        if (write_enable_a) begin
          replaced_a[write_address_a] <= written_a[write_address_a];
          written_a[write_address_a] <= {write_data_a_hi[18:17], write_address_a[ADDRESS_BITS-1:3]};
          replaced_since_reset_a[write_address_a] <= written_since_reset_a[write_address_a];
          written_since_reset_a[write_address_a] <= 1'b1;
        end
        if (write_enable_b) begin
          replaced_b[write_address_b] <= written_b[write_address_b];
          written_b[write_address_b] <= {write_data_b_hi[18:17], write_address_b[ADDRESS_BITS-1:3]};
          replaced_since_reset_b[write_address_b] <= written_since_reset_b[write_address_b];
          written_since_reset_b[write_address_b] <= 1'b1;
        end
      end
    end

    always @(posedge clk_core) begin
      if (!rst_core_n) begin
        reset_seen <= 1'b1;
      end
    end

    // Follow each read to the cycle where the reader uses its word
    always_ff @(posedge clk_core) begin
      if (burst_start) begin
        reading_block <= burst_block;
      end
      read_fresh_a <= !read_enable_a || written_a[read_address] == reading_block
        || !replaced_since_reset_a[read_address] || replaced_a[read_address] != reading_block
        || (first_pass_a && reading_block == 7'd0 && read_address[2:0] < first_tag_a);
      read_fresh_b <= !read_enable_b || written_b[read_address] == reading_block
        || !replaced_since_reset_b[read_address] || replaced_b[read_address] != reading_block
        || (first_pass_b && reading_block == 7'd0 && read_address[2:0] < first_tag_b);
      data_fresh_a <= read_fresh_a;
      data_fresh_b <= read_fresh_b;
      if (reset_seen && rst_core_n && data_valid && !burst_clear) begin
        shared_address_a: assert (data_fresh_a);
        shared_address_b: assert (data_fresh_b);
      end
    end
  end

endmodule
