// Concentrator four-state testbench
module four_state_concentrator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;

  localparam real CORE_PERIOD = 8.332;
  localparam real FE_PERIOD = 24.996;
  localparam real LINK_PERIOD = 12.498;
  localparam real DRIVE_DELAY = 11.0;

  // Levels other than the streams change a quarter core cycle after an
  // edge, which keeps them off every clock edge
  localparam real QUARTER_CORE = 2.083;

  // Crossings of the run. The packet sets module_type to PS, and the resync
  // byte is followed by tag 0 in the next crossing. Stream 7 sends tags 0
  // and 1 of the new sequence with bad parity, so it locks at tag 2 and the
  // first burst reads two SRAM words that were never written.
  localparam int RELEASE_CROSSING = 4;
  localparam int PACKET_SLOT = 8;
  localparam int RESYNC_SLOT = 13;
  localparam int END_CROSSING = 76;
  localparam logic [31:0] PACKET = 32'hA2_59_50_51;
  localparam int BAD_STREAM = 7;
  localparam int BAD_WORDS = 2;

  // Every output is checked from this rising edge of its own clock on, the
  // edge at time 0 being the first
  localparam int CHECK_FROM_EDGE = 4;

  localparam int MIN_FRAMES = 5;

  logic                   clk_core = 1'b0;
  logic                   clk_fe = 1'b0;
  logic                   clk_link = 1'b0;
  logic                   clk_scan = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   rst_fe_n = 1'b0;
  logic                   rst_link_n = 1'b0;
  logic [63:0]            fe_word [STREAMS];
  logic [7:0]             fe_command = 8'hA0;
  logic [WORD_BITS-1:0]   link_word;
  logic                   link_strobe;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  concentrator dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .clk_link(clk_link),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .rst_link_n(rst_link_n),
    .fe_word_0(fe_word[0]),
    .fe_word_1(fe_word[1]),
    .fe_word_2(fe_word[2]),
    .fe_word_3(fe_word[3]),
    .fe_word_4(fe_word[4]),
    .fe_word_5(fe_word[5]),
    .fe_word_6(fe_word[6]),
    .fe_word_7(fe_word[7]),
    .fe_command(fe_command),
    .link_word(link_word),
    .link_strobe(link_strobe),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Start the clocks, rising together at time 0. clk_scan stays low.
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

  initial forever begin
    clk_link = 1'b1;
    #(LINK_PERIOD / 2);
    clk_link = 1'b0;
    #(LINK_PERIOD / 2);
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

  // The old tag sequence runs until the resync, the new one starts at tag 0
  // in the crossing after the resync byte
  function automatic int slot_tag(input int slot);
    if (slot > RESYNC_SLOT)
      return (slot - RESYNC_SLOT - 1) % 512;
    return (slot + 300) % 512;
  endfunction

  function automatic logic [7:0] slot_command(input int slot);
    if (slot >= PACKET_SLOT && slot < PACKET_SLOT + 4)
      return PACKET[31 - 8 * (slot - PACKET_SLOT) -: 8];
    if (slot == RESYNC_SLOT)
      return 8'hA1;
    return 8'hA0;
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
      else if (skip_reset == "rst_link_n")
        rst_link_n = 1'b1;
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
    rst_link_n = 1'b1;
    $display("four_state: resets released at %0.3f ns (crossing %0d)", $realtime, RELEASE_CROSSING);
  end

  // Drive the streams and the command byte 11.0 ns after each clk_fe edge
  initial begin
    for (int s = 0; s < STREAMS; s++)
      fe_word[s] = stream_word(s, slot_tag(0));
    for (int slot = 0; slot < END_CROSSING; slot++) begin
      wait_until(slot * FE_PERIOD + DRIVE_DELAY);
      for (int s = 0; s < STREAMS; s++)
        fe_word[s] = stream_word(s, slot_tag(slot));
      if (slot > RESYNC_SLOT && slot <= RESYNC_SLOT + BAD_WORDS)
        fe_word[BAD_STREAM][63] = ~fe_word[BAD_STREAM][63];
      fe_command = slot_command(slot);
    end
  end

  // Number the rising edges of a clock by the time, the edge at time 0 being
  // the first. A counter would miss that edge, which races with the start of
  // the processes.
  function automatic int edge_number(input real period);
    return int'($floor($realtime / period)) + 1;
  endfunction

  int failures = 0;
  int core_checks = 0;
  int fe_checks = 0;
  int link_checks = 0;
  int frames = 0;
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

  // Check the pins and the control signals between the units in the middle
  // of every cycle of their own clock. The unit signals are checked because
  // the pins alone hide a clk_fe domain that never left an unknown state.
  always @(negedge clk_link) begin
    if (edge_number(LINK_PERIOD) >= CHECK_FROM_EDGE && !finished) begin
      `CHECK_KNOWN(link_strobe, "clk_link", LINK_PERIOD)
      `CHECK_KNOWN(link_word, "clk_link", LINK_PERIOD)
      `CHECK_KNOWN(dut.link_reset_n, "clk_link", LINK_PERIOD)
      `CHECK_KNOWN(dut.frame_copy, "clk_link", LINK_PERIOD)
      link_checks++;
      if (link_strobe === 1'b1) begin
        frames++;
        $display("four_state: frame at %0.3f ns, word 0 %h", $realtime, link_word);
      end
    end
  end

  always @(negedge clk_core) begin
    if (edge_number(CORE_PERIOD) >= CHECK_FROM_EDGE && !finished) begin
      `CHECK_KNOWN(scan_out, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.core_reset_n, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.burst_start, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.burst_block, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.burst_mask, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.burst_clear, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.clear, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_valid, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_count, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_overflow, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_error, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_check, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.list_entries, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.merged_valid, "clk_core", CORE_PERIOD)
      `CHECK_KNOWN(dut.frame_ready, "clk_core", CORE_PERIOD)
      core_checks++;
    end
  end

  always @(negedge clk_fe) begin
    if (edge_number(FE_PERIOD) >= CHECK_FROM_EDGE && !finished) begin
      `CHECK_KNOWN(dut.fe_reset_n, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.cfg_resync, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.write_enable, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.window, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.stream_enable, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.module_type, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.skew_timeout, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.done_valid, "clk_fe", FE_PERIOD)
      `CHECK_KNOWN(dut.done_block, "clk_fe", FE_PERIOD)
      fe_checks++;
    end
  end

  // Check that the linked SRAM model has the depth of the design's SRAM,
  // since a model of another depth can still compile behind the wrapper
  int sram_words;

  initial begin
    sram_words = $size(dut.u_partition_0.u_sram_a_lo.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr);
    $display("four_state: SRAM model of %0d words, %0d expected", sram_words, `SRAM_WORDS);
    if (sram_words != `SRAM_WORDS) begin
      $display("four_state: FAIL, the SRAM model has %0d words, not %0d", sram_words, `SRAM_WORDS);
      failures++;
    end
  end

  // Judge the run
  initial begin
    $display("four_state: concentrator, checks from rising edge %0d of each clock (clk_core %0.3f ns, clk_fe %0.3f ns, clk_link %0.3f ns)",
             CHECK_FROM_EDGE, (CHECK_FROM_EDGE - 1) * CORE_PERIOD, (CHECK_FROM_EDGE - 1) * FE_PERIOD,
             (CHECK_FROM_EDGE - 1) * LINK_PERIOD);
    $display("four_state: packet in crossing %0d, resync byte in crossing %0d, run ends at crossing %0d",
             PACKET_SLOT, RESYNC_SLOT, END_CROSSING);
    wait_until(END_CROSSING * FE_PERIOD);
    finished = 1'b1;
    $display("four_state: %0d clk_core, %0d clk_fe and %0d clk_link cycles checked, %0d frames",
             core_checks, fe_checks, link_checks, frames);
    foreach (unknown_names[i])
      $display("four_state: %s unknown in %0d checked cycles, the last at %0.3f ns",
               unknown_names[i], unknown_cycles[i], unknown_last[i]);
    if (failures == 0 && frames < MIN_FRAMES) begin
      $display("four_state: FAIL, the traffic did not run: %0d frames of at least %0d", frames, MIN_FRAMES);
      failures++;
    end
    if (failures == 0)
      $display("four_state: PASS concentrator");
    else
      $display("four_state: FAIL concentrator, %0d unknown values or faults", failures);
    $finish;
  end

endmodule
