// Stream partition four-state testbench
module four_state_stream_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;

  localparam real CORE_PERIOD = 8.332;
  localparam real FE_PERIOD = 24.996;
  localparam real DRIVE_DELAY = 11.0;

  // Levels other than the streams change a quarter core cycle after an
  // edge, which keeps them off every clock edge
  localparam real QUARTER_CORE = 2.083;

  // Crossings of the run. Stream b sends tags 0 and 1 of the new sequence
  // with bad parity, so it locks at tag 2 and the first burst reads two
  // SRAM words that were never written.
  localparam int RELEASE_CROSSING = 4;
  localparam int RESYNC_SLOT = 8;
  localparam int END_CROSSING = 50;
  localparam int BAD_WORDS_B = 2;

  // Every output is checked from this rising edge of its own clock on, the
  // edge at time 0 being the first
  localparam int CHECK_FROM_EDGE = 4;

  localparam int MIN_LISTS = 4;

  logic                             clk_core = 1'b0;
  logic                             clk_fe = 1'b0;
  logic                             rst_core_n = 1'b0;
  logic                             rst_fe_n = 1'b0;
  logic [63:0]                      fe_word_a = '0;
  logic [63:0]                      fe_word_b = '0;
  logic                             cfg_resync = 1'b0;
  logic [7:0]                       cfg_window_a = 8'h78;
  logic [7:0]                       cfg_window_b = 8'h78;
  logic                             burst_start = 1'b0;
  logic [6:0]                       burst_block = '0;
  logic [1:0]                       burst_mask = '0;
  logic                             burst_clear = 1'b0;
  logic                             done_valid_a;
  logic [6:0]                       done_block_a;
  logic                             done_valid_b;
  logic [6:0]                       done_block_b;
  logic                             list_valid;
  logic [LIST_DEPTH*ENTRY_BITS-1:0] list_entries;
  logic [4:0]                       list_count;
  logic                             list_overflow;
  logic                             list_error;
  logic                             list_check;
  logic                             scan_en = 1'b0;
  logic [PARTITION_CHAINS-1:0]      scan_in = '0;
  logic [PARTITION_CHAINS-1:0]      scan_out;

  stream_partition dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .fe_word_a(fe_word_a),
    .fe_word_b(fe_word_b),
    .cfg_resync(cfg_resync),
    .cfg_window_a(cfg_window_a),
    .cfg_window_b(cfg_window_b),
    .burst_start(burst_start),
    .burst_block(burst_block),
    .burst_mask(burst_mask),
    .burst_clear(burst_clear),
    .done_valid_a(done_valid_a),
    .done_block_a(done_block_a),
    .done_valid_b(done_valid_b),
    .done_block_b(done_block_b),
    .list_valid(list_valid),
    .list_entries(list_entries),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .list_error(list_error),
    .list_check(list_check),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Start the clocks, rising together at time 0
  initial forever begin
    clk_core = 1'b1;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
    #(CORE_PERIOD / 2);
  end

  initial forever begin
    clk_fe = 1'b1;
    #(FE_PERIOD / 2);
    clk_fe = 1'b0;
    #(FE_PERIOD / 2);
  end

  task automatic wait_until(input real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // Build a good stream word: three stubs, the tag and even parity
  function automatic logic [63:0] stream_word(input int stream, input int tag);
    logic [63:0] word;
    word = '0;
    word[56:48] = 9'(tag);
    for (int s = 0; s < 3; s++) begin
      word[16*s + 15] = (tag + 2 * stream + s) % 4 != 0;
      word[16*s + 12 +: 3] = 3'(tag + s);
      word[16*s + 8 +: 4] = 4'(3 * tag + 5 * stream + 7 * s);
      word[16*s +: 8] = 8'(13 * tag + 41 * stream + 17 * s);
    end
    word[63] = ^word[62:0];
    return word;
  endfunction

  // The old tag sequence runs until the resync, the new one starts at tag 0 with it
  function automatic int slot_tag(input int slot);
    if (slot >= RESYNC_SLOT)
      return (slot - RESYNC_SLOT) % 512;
    return (slot + 300) % 512;
  endfunction

  // Leave one reset pin high when the case asks for it
  string skip_reset = "";

  initial begin
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      $display("four_state: case keeps %s high, so that pin is never asserted", skip_reset);
      if (skip_reset == "rst_core_n")
        rst_core_n = 1'b1;
      else if (skip_reset == "rst_fe_n")
        rst_fe_n = 1'b1;
      else begin
        $display("four_state: FAIL, this level has no reset pin %s", skip_reset);
        $finish;
      end
    end
  end

  // Release the resets
  initial begin
    wait_until(RELEASE_CROSSING * FE_PERIOD + QUARTER_CORE);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    $display("four_state: resets released at %0.3f ns (crossing %0d)", $realtime, RELEASE_CROSSING);
  end

  // Drive the streams and the resync 11.0 ns after each clk_fe edge
  initial begin
    fe_word_a = stream_word(0, slot_tag(0));
    fe_word_b = stream_word(1, slot_tag(0));
    for (int slot = 0; slot < END_CROSSING; slot++) begin
      wait_until(slot * FE_PERIOD + DRIVE_DELAY);
      fe_word_a = stream_word(0, slot_tag(slot));
      fe_word_b = stream_word(1, slot_tag(slot));
      if (slot >= RESYNC_SLOT && slot < RESYNC_SLOT + BAD_WORDS_B)
        fe_word_b[63] = ~fe_word_b[63];
      cfg_resync = slot == RESYNC_SLOT;
    end
  end

  // Clear the burst pipeline once, at the clk_fe edge that samples the resync, as the top does
  initial begin
    wait_until((RESYNC_SLOT + 1) * FE_PERIOD - CORE_PERIOD + QUARTER_CORE);
    burst_clear = 1'b1;
    wait_until((RESYNC_SLOT + 1) * FE_PERIOD + QUARTER_CORE);
    burst_clear = 1'b0;
  end

  // Read every block that both streams have completed, as the scheduler would
  int bursts = 0;
  int last_block = -1;
  bit burst_due = 1'b0;

  always @(negedge clk_core) begin
    if (done_valid_a === 1'b1 && done_valid_b === 1'b1 && done_block_a === done_block_b
        && int'(done_block_a) != last_block) begin
      last_block = int'(done_block_a);
      burst_due = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    burst_start <= burst_due;
    if (burst_due) begin
      burst_block <= 7'(last_block);
      burst_mask <= 2'b11;
      bursts++;
      burst_due = 1'b0;
      $display("four_state: burst of block %0d at %0.3f ns", last_block, $realtime);
    end
  end

  // Number the rising edges of a clock by the time, the edge at time 0 being
  // the first. A counter would miss that edge, which races with the start of
  // the processes.
  function automatic int edge_number(input real period);
    return int'($floor($realtime / period)) + 1;
  endfunction

  // Check the outputs in the middle of every cycle of their own clock
  int failures = 0;
  int core_checks = 0;
  int fe_checks = 0;
  int lists = 0;
  bit done_seen_a = 1'b0;
  bit done_seen_b = 1'b0;
  bit finished = 1'b0;

  // Print the first unknown value of each signal and count the others
  string unknown_names[$];
  int unknown_cycles[$];
  real unknown_last[$];

  task automatic report_unknown(input string name, input string value, input string clock, input real period);
    if (finished)
      return;
    failures++;
    foreach (unknown_names[i]) begin
      if (unknown_names[i] == name) begin
        unknown_cycles[i]++;
        unknown_last[i] = $realtime;
        return;
      end
    end
    unknown_names.push_back(name);
    unknown_cycles.push_back(1);
    unknown_last.push_back($realtime);
    $display("four_state: FAIL at %0.3f ns, cycle %0d of %s: %s = %s",
             $realtime, edge_number(period), clock, name, value);
  endtask

`define CHECK_KNOWN(signal, clock, period) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%h", signal), clock, period);

  always @(negedge clk_fe) begin
    if (edge_number(FE_PERIOD) >= CHECK_FROM_EDGE && !finished) begin
      `CHECK_KNOWN(done_valid_a, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(done_valid_b, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(done_block_a, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(done_block_b, "clk_fe", FE_PERIOD)
      fe_checks++;
      done_seen_a |= done_valid_a === 1'b1;
      done_seen_b |= done_valid_b === 1'b1;
    end
  end

  always @(negedge clk_core) begin
    if (edge_number(CORE_PERIOD) >= CHECK_FROM_EDGE && !finished) begin
      `CHECK_KNOWN(list_valid, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(list_count, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(list_overflow, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(list_error, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(list_check, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(list_entries, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(scan_out, "clk_core", CORE_PERIOD)
      core_checks++;
      if (list_valid === 1'b1) begin
        lists++;
        $display("four_state: list at %0.3f ns, count %0d, overflow %b, error %b, check %b",
                 $realtime, list_count, list_overflow, list_error, list_check);
      end
    end
  end

  // Check that the linked SRAM model has the depth of the design's SRAM,
  // since a model of another depth can still compile behind the wrapper
  int sram_words;

  initial begin
    sram_words = $size(dut.u_sram_a_lo.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr);
    $display("four_state: SRAM model of %0d words, %0d expected", sram_words, `SRAM_WORDS);
    if (sram_words != `SRAM_WORDS) begin
      $display("four_state: FAIL, the SRAM model has %0d words, not %0d", sram_words, `SRAM_WORDS);
      failures++;
    end
  end

  // Judge the run
  initial begin
    $display("four_state: stream_partition, checks from rising edge %0d of each clock (clk_core %0.3f ns, clk_fe %0.3f ns)",
             CHECK_FROM_EDGE, (CHECK_FROM_EDGE - 1) * CORE_PERIOD, (CHECK_FROM_EDGE - 1) * FE_PERIOD);
    $display("four_state: resync in crossing %0d, run ends at crossing %0d", RESYNC_SLOT, END_CROSSING);
    wait_until(END_CROSSING * FE_PERIOD);
    finished = 1'b1;
    $display("four_state: %0d clk_core and %0d clk_fe cycles checked, %0d bursts, %0d lists, done_valid seen a %0d b %0d",
             core_checks, fe_checks, bursts, lists, done_seen_a, done_seen_b);
    foreach (unknown_names[i])
      $display("four_state: %s unknown in %0d checked cycles, the last at %0.3f ns",
               unknown_names[i], unknown_cycles[i], unknown_last[i]);
    if (failures == 0 && (lists < MIN_LISTS || !done_seen_a || !done_seen_b)) begin
      $display("four_state: FAIL, the traffic did not run: %0d lists of at least %0d", lists, MIN_LISTS);
      failures++;
    end
    if (failures == 0)
      $display("four_state: PASS stream_partition");
    else
      $display("four_state: FAIL stream_partition, %0d unknown values or faults", failures);
    $finish;
  end

endmodule
