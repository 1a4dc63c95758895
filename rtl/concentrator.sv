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

  localparam int LIST_BITS = LIST_DEPTH * ENTRY_BITS;

  logic                                        core_clock;
  logic                                        fe_clock;
  logic                                        link_clock;
  logic                                        core_reset_n;
  logic                                        fe_reset_n;
  logic                                        link_reset_n;

  logic                                        cfg_resync;
  logic                                        write_enable;
  logic [3:0]                                  write_address;
  logic [7:0]                                  write_data;
  logic [8*STREAMS-1:0]                        window;
  logic [STREAMS-1:0]                          stream_enable;
  logic                                        module_type;
  logic [7:0]                                  skew_timeout;

  logic [STREAMS-1:0]                          done_valid;
  logic [7*STREAMS-1:0]                        done_block;
  logic [PARTITIONS-1:0]                       burst_start;
  logic [7*PARTITIONS-1:0]                     burst_block;
  logic [STREAMS-1:0]                          burst_mask;
  logic [PARTITIONS-1:0]                       burst_clear;
  logic                                        clear;
  logic [5:0]                                  frame_block;
  logic                                        frame_missing;

  logic [PARTITIONS-1:0]                       list_valid;
  logic [PARTITIONS*LIST_BITS-1:0]             list_entries;
  logic [5*PARTITIONS-1:0]                     list_count;
  logic [PARTITIONS-1:0]                       list_overflow;
  logic [PARTITIONS-1:0]                       list_error;
  logic [PARTITIONS-1:0]                       list_check;

  logic                                        merged_valid;
  logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0]     merged_entries;
  logic [4:0]                                  merged_count;
  logic                                        merged_lost;
  logic                                        merged_error;
  logic                                        merged_check;

  logic                                        frame_ready;
  logic [FRAME_BITS-1:0]                       frame_data;

  logic                                        frame_copy;
  logic [FRAME_BITS-1:0]                       frame_seen;

  logic [TOP_CHAINS-1:0]                       scan_in_unused;

  // Clock roots
  clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_clock_mux_fe (
    .clk_functional(clk_fe),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(fe_clock)
  );

  clock_mux u_clock_mux_link (
    .clk_functional(clk_link),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .clk_out(link_clock)
  );

  // Reset synchronizers
  reset_sync u_reset_sync_core (
    .clk(core_clock),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_reset_sync_fe (
    .clk(fe_clock),
    .rst_pin_n(rst_fe_n),
    .scan_mode(scan_mode),
    .rst_n(fe_reset_n)
  );

  reset_sync u_reset_sync_link (
    .clk(link_clock),
    .rst_pin_n(rst_link_n),
    .scan_mode(scan_mode),
    .rst_n(link_reset_n)
  );

  // Fast commands and configuration
  fast_command_decoder u_decoder (
    .clk(fe_clock),
    .rst_n(fe_reset_n),
    .fe_command(fe_command),
    .cfg_resync(cfg_resync),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  config_registers u_config (
    .clk(fe_clock),
    .rst_n(fe_reset_n),
    .cfg_resync(cfg_resync),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .window(window),
    .stream_enable(stream_enable),
    .module_type(module_type),
    .skew_timeout(skew_timeout)
  );

  // Partitions, streams 2p and 2p + 1 each
  stream_partition u_partition_0 (
    .clk_core(core_clock),
    .clk_fe(fe_clock),
    .rst_core_n(core_reset_n),
    .rst_fe_n(fe_reset_n),
    .fe_word_a(fe_word_0),
    .fe_word_b(fe_word_1),
    .cfg_resync(cfg_resync),
    .cfg_window_a(window[7:0]),
    .cfg_window_b(window[15:8]),
    .burst_start(burst_start[0]),
    .burst_block(burst_block[6:0]),
    .burst_mask(burst_mask[1:0]),
    .burst_clear(burst_clear[0]),
    .done_valid_a(done_valid[0]),
    .done_block_a(done_block[6:0]),
    .done_valid_b(done_valid[1]),
    .done_block_b(done_block[13:7]),
    .list_valid(list_valid[0]),
    .list_entries(list_entries[0 +: LIST_BITS]),
    .list_count(list_count[4:0]),
    .list_overflow(list_overflow[0]),
    .list_error(list_error[0]),
    .list_check(list_check[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0])
  );

  stream_partition u_partition_1 (
    .clk_core(core_clock),
    .clk_fe(fe_clock),
    .rst_core_n(core_reset_n),
    .rst_fe_n(fe_reset_n),
    .fe_word_a(fe_word_2),
    .fe_word_b(fe_word_3),
    .cfg_resync(cfg_resync),
    .cfg_window_a(window[23:16]),
    .cfg_window_b(window[31:24]),
    .burst_start(burst_start[1]),
    .burst_block(burst_block[13:7]),
    .burst_mask(burst_mask[3:2]),
    .burst_clear(burst_clear[1]),
    .done_valid_a(done_valid[2]),
    .done_block_a(done_block[20:14]),
    .done_valid_b(done_valid[3]),
    .done_block_b(done_block[27:21]),
    .list_valid(list_valid[1]),
    .list_entries(list_entries[LIST_BITS +: LIST_BITS]),
    .list_count(list_count[9:5]),
    .list_overflow(list_overflow[1]),
    .list_error(list_error[1]),
    .list_check(list_check[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5])
  );

  stream_partition u_partition_2 (
    .clk_core(core_clock),
    .clk_fe(fe_clock),
    .rst_core_n(core_reset_n),
    .rst_fe_n(fe_reset_n),
    .fe_word_a(fe_word_4),
    .fe_word_b(fe_word_5),
    .cfg_resync(cfg_resync),
    .cfg_window_a(window[39:32]),
    .cfg_window_b(window[47:40]),
    .burst_start(burst_start[2]),
    .burst_block(burst_block[20:14]),
    .burst_mask(burst_mask[5:4]),
    .burst_clear(burst_clear[2]),
    .done_valid_a(done_valid[4]),
    .done_block_a(done_block[34:28]),
    .done_valid_b(done_valid[5]),
    .done_block_b(done_block[41:35]),
    .list_valid(list_valid[2]),
    .list_entries(list_entries[2*LIST_BITS +: LIST_BITS]),
    .list_count(list_count[14:10]),
    .list_overflow(list_overflow[2]),
    .list_error(list_error[2]),
    .list_check(list_check[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10])
  );

  stream_partition u_partition_3 (
    .clk_core(core_clock),
    .clk_fe(fe_clock),
    .rst_core_n(core_reset_n),
    .rst_fe_n(fe_reset_n),
    .fe_word_a(fe_word_6),
    .fe_word_b(fe_word_7),
    .cfg_resync(cfg_resync),
    .cfg_window_a(window[55:48]),
    .cfg_window_b(window[63:56]),
    .burst_start(burst_start[3]),
    .burst_block(burst_block[27:21]),
    .burst_mask(burst_mask[7:6]),
    .burst_clear(burst_clear[3]),
    .done_valid_a(done_valid[6]),
    .done_block_a(done_block[48:42]),
    .done_valid_b(done_valid[7]),
    .done_block_b(done_block[55:49]),
    .list_valid(list_valid[3]),
    .list_entries(list_entries[3*LIST_BITS +: LIST_BITS]),
    .list_count(list_count[19:15]),
    .list_overflow(list_overflow[3]),
    .list_error(list_error[3]),
    .list_check(list_check[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15])
  );

  // Bursts
  block_scheduler u_scheduler (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .cfg_resync(cfg_resync),
    .stream_enable(stream_enable),
    .skew_timeout(skew_timeout),
    .done_valid(done_valid),
    .done_block(done_block),
    .burst_start(burst_start),
    .burst_block(burst_block),
    .burst_mask(burst_mask),
    .burst_clear(burst_clear),
    .clear(clear),
    .frame_block(frame_block),
    .frame_missing(frame_missing)
  );

  // Lists to frames
  four_way_merge u_merge (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .clear(clear),
    .list_valid(list_valid),
    .list_entries(list_entries),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .list_error(list_error),
    .list_check(list_check),
    .merged_valid(merged_valid),
    .merged_entries(merged_entries),
    .merged_count(merged_count),
    .merged_lost(merged_lost),
    .merged_error(merged_error),
    .merged_check(merged_check)
  );

  frame_packer u_packer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .clear(clear),
    .merged_valid(merged_valid),
    .merged_entries(merged_entries),
    .merged_count(merged_count),
    .merged_lost(merged_lost),
    .merged_error(merged_error),
    .merged_check(merged_check),
    .frame_block(frame_block),
    .frame_missing(frame_missing),
    .module_type(module_type),
    .frame_ready(frame_ready),
    .frame_data(frame_data)
  );

  // Link
  link_serializer u_serializer (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_copy(frame_copy),
    .link_word(link_word),
    .link_strobe(link_strobe)
  );

  // Check the frame copy
  // The frame bits reach the link frame register on a two-cycle path, which
  // holds only while the core frame register keeps its value from the edge
  // that raises frame_ready to the copy edge one link cycle after it is seen.
  always_ff @(posedge link_clock) begin
    frame_seen <= frame_data;
  end

  always_ff @(posedge link_clock) begin
    if (link_reset_n && frame_copy) begin
      frame_stable_at_copy: assert (frame_data == frame_seen);
    end
  end

  // Tie the top chains, which scan insertion stitches
  assign scan_in_unused = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
