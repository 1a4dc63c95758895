// Concentrator stored-word fault testbench, 256-entry alignment memory

// Fault requests from the bench to the SRAM models
package concentrator_256_fault_pkg;

  int request_count = 0;
  int applied_count = 0;
  int target_partition = -1;
  int target_stream = 0;
  int target_half = 0;
  int target_address = 0;
  logic [31:0] target_flip = '0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Flip stored bits in one SRAM. It is bound into the kit's SRAM model, so it
// finds its place by instance name, which stays readable after flattening.
module sram_256_fault_injector;

  import concentrator_256_fault_pkg::*;

  string place = "";
  int handled = 0;

  initial place = $sformatf("%m");

  always @(request_count) begin
    if (request_count != handled) begin
      handled = request_count;
      if (target_partition >= 0
          && contains(place, $sformatf("u_partition_%0d", target_partition))
          && contains(place, $sformatf("u_sram_%s_%s", target_stream == 0 ? "a" : "b", target_half == 0 ? "lo" : "hi"))) begin
        i_SRAM_2P_behavioral_bm_bist.mem_arr[target_address] = i_SRAM_2P_behavioral_bm_bist.mem_arr[target_address] ^ target_flip;
        applied_count++;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_256_fault_injector u_fault ();

module concentrator_256_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;
  import concentrator_256_fault_pkg::*;

  // Time base in picoseconds
  localparam longint CORE_PS = 8332;
  localparam longint HALF_CORE_PS = 4166;
  localparam longint QUARTER_CORE_PS = 2083;
  localparam longint FE_PS = 3 * CORE_PS;
  localparam longint HALF_LINK_PS = 6249;
  localparam longint DRIVE_PS = 11000;

  // Word 0 of a block's frame leaves 31.5 core cycles after the clk_fe edge
  // that samples its last crossing. Faults go in after the block's last
  // write (cycle 3) and before its first read (cycle 8).
  localparam longint LATENCY_HALF_CYCLES = 63;
  localparam longint FAULT_PS = 5 * CORE_PS + QUARTER_CORE_PS;

  // Stimulus layout, in crossings of the stimulus (word n is sampled at edge n + 1)
  localparam int RESET_CROSSINGS = 4;
  localparam int RESYNC_INDEX = 8;
  localparam int FIRST_INDEX = RESYNC_INDEX + 1;
  localparam int MAX_BLOCKS = 40;
  localparam int OLD_TAG = 300;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int MAX_FAILURES = 10;
  localparam int FRAME_WORDS = FRAME_BITS / WORD_BITS;
  localparam int RECORD_BITS = 18;

  // Idle word of the link, sent with link_strobe low while no frame is due
  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_link = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic [63:0] fe_word [STREAMS];
  logic [7:0] fe_command = 8'hA0;
  logic [WORD_BITS-1:0] link_word;
  logic link_strobe;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // Generate the clocks, rising together at time 0
  initial forever begin
    clk_core = 1'b1;
    #4.166;
    clk_core = 1'b0;
    #4.166;
  end

  initial forever begin
    clk_fe = 1'b1;
    #12.498;
    clk_fe = 1'b0;
    #12.498;
  end

  initial forever begin
    clk_link = 1'b1;
    #6.249;
    clk_link = 1'b0;
    #6.249;
  end

  // Results
  string test_name = "";
  int failures = 0;
  bit finished = 1'b0;
  int frames_received = 0;
  int frames_matched = 0;
  int faults_requested = 0;
  int blocks = 0;
  int idle_words = 0;
  int reset_words = 0;

  // Copy $realtime into a real first, because Verilator truncates it to whole nanoseconds inside an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until(input longint target_ps);
    longint delay_ps;
    delay_ps = target_ps - now_ps();
    if (delay_ps > 0)
      #(real'(delay_ps) / 1000.0);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("bench: %0d idle words and %0d words in link reset checked", idle_words, reset_words);
    $display("bench: %0d frames received, %0d matched, %0d faults applied, %0d failures",
             frames_received, frames_matched, applied_count, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_failure(input string text);
    if (finished)
      return;
    failures++;
    $display("bench: at %0d ps: %s", now_ps(), text);
    if (failures >= MAX_FAILURES) begin
      $display("bench: stopping after %0d failures", failures);
      finish_run();
    end
  endtask

  // Faults of the run: a bad word sent by a front end, and bits flipped in a stored word
  typedef struct {
    int block;
    int stream;
    int crossing;
  } bad_word_t;

  typedef struct {
    int block;
    int stream;
    int crossing;
    int half;
    logic [31:0] flip;
  } stored_fault_t;

  bad_word_t bad_words [$];
  stored_fault_t stored_faults [$];

  // Stored-word bits
  localparam logic [31:0] HI_PARITY = 32'h0008_0000;
  localparam logic [31:0] HI_EPOCH = 32'h0004_0000;
  localparam logic [31:0] HI_TAG8 = 32'h0002_0000;
  localparam logic [31:0] HI_ERROR = 32'h0001_0000;

  // First crossing of a block that carries a stub of the stream
  function automatic int stub_crossing(input int block, input int stream);
    return (4 - (block + stream) % 4) % 4;
  endfunction

  task automatic add_bad_word(input int block, input int stream, input int crossing);
    bad_words.push_back('{block, stream, crossing});
  endtask

  task automatic add_fault(input int block, input int stream, input int crossing, input int half, input logic [31:0] flip);
    stored_faults.push_back('{block, stream, crossing, half, flip});
  endtask

  // Plan the faults of each run
  task automatic plan_run();

    // Error words, each damaged in another stream and way. The damage must
    // turn the error flag into the check flag.
    if (test_name == "stored_error") begin
      add_bad_word(1, 0, 2);
      add_bad_word(2, 0, 5);
      add_fault(2, 0, 5, 1, HI_PARITY);
      add_bad_word(3, 1, 1);
      add_fault(3, 1, 1, 1, HI_EPOCH | HI_PARITY);
      add_bad_word(4, 2, 7);
      add_fault(4, 2, 7, 0, 32'h0000_0020);
      add_bad_word(5, 3, 0);
      add_fault(5, 3, 0, 1, HI_EPOCH);
      add_bad_word(6, 4, 4);
      add_fault(6, 4, 4, 1, 32'h0000_0008);
      add_bad_word(7, 5, 6);
      add_fault(7, 5, 6, 1, HI_EPOCH | HI_PARITY);
      add_bad_word(8, 5, 3);
      add_fault(8, 5, 3, 0, 32'h8000_0000);
      add_bad_word(9, 6, 2);
      add_fault(9, 6, 2, 1, HI_PARITY);
      add_bad_word(9, 7, 6);
      add_fault(9, 7, 6, 1, HI_EPOCH | HI_PARITY);
    end

    // Good words with stubs, damaged in each field of the stored word
    else if (test_name == "stored_good") begin
      add_fault(1, 0, stub_crossing(1, 0), 0, 32'h0000_0001);
      add_fault(1, 0, stub_crossing(1, 0), 1, 32'h0000_0001);
      add_fault(2, 1, stub_crossing(2, 1), 1, HI_ERROR);
      add_fault(3, 2, stub_crossing(3, 2), 1, HI_ERROR | HI_PARITY);
      add_fault(4, 3, stub_crossing(4, 3), 1, HI_EPOCH | HI_PARITY);
      add_fault(5, 4, stub_crossing(5, 4), 1, 32'h0200_0000);
      add_fault(6, 5, stub_crossing(6, 5), 0, 32'h0003_0003);
      add_fault(7, 5, stub_crossing(7, 5), 1, HI_EPOCH);
      add_fault(8, 6, stub_crossing(8, 6), 1, 32'h0000_0003);
      add_fault(9, 7, stub_crossing(9, 7), 1, 32'h0000_8000);
      add_fault(9, 2, stub_crossing(9, 2) + 1, 0, 32'h0000_0100);
    end

    // Words at addresses that two tags share, from block 32 on, and the
    // last words before the tags reach 256. A tag bit 8 turned with the
    // parity is seen by the age check alone.
    else if (test_name == "stored_shared") begin
      add_fault(1, 0, stub_crossing(1, 0), 1, HI_TAG8 | HI_PARITY);
      add_fault(31, 2, 7, 1, HI_TAG8 | HI_PARITY);
      add_fault(31, 4, stub_crossing(31, 4), 1, HI_TAG8 | HI_PARITY);
      add_fault(32, 0, stub_crossing(32, 0), 1, HI_TAG8 | HI_PARITY);
      add_fault(32, 5, 0, 1, HI_TAG8 | HI_PARITY);
      add_fault(33, 3, stub_crossing(33, 3), 1, HI_TAG8 | HI_EPOCH);
      add_bad_word(34, 5, 2);
      add_fault(34, 5, 2, 1, HI_TAG8 | HI_PARITY);
      add_fault(35, 6, stub_crossing(35, 6), 1, HI_TAG8);
      add_fault(36, 7, stub_crossing(36, 7), 1, HI_EPOCH | HI_PARITY);
      add_fault(37, 1, stub_crossing(37, 1), 0, 32'h0000_0400);
      add_bad_word(38, 2, 4);
      add_fault(38, 2, 4, 1, HI_ERROR | HI_PARITY);
      add_fault(39, 4, stub_crossing(39, 4), 1, HI_TAG8 | HI_PARITY);
      add_fault(39, 1, stub_crossing(39, 1), 1, HI_TAG8 | HI_PARITY);
    end
    blocks = test_name == "stored_shared" ? 40 : 11;
  endtask

  // Stream words
  function automatic logic [15:0] planned_stub(input int block, input int stream, input int crossing, output int position);
    int bend;
    position = (crossing + stream) % 3;
    if ((crossing + stream + block) % 4 != 0)
      return '0;
    bend = (5 * crossing + 3 * stream + 2 * block) % 16 - 8;
    return {1'b1, 3'((crossing + block) % 8), 4'(bend), 8'(16 * stream + 2 * crossing + block)};
  endfunction

  function automatic logic [47:0] planned_stubs(input int block, input int stream, input int crossing);
    logic [2:0][15:0] stubs;
    logic [15:0] stub;
    int position;
    stubs = '0;
    stub = planned_stub(block, stream, crossing, position);
    stubs[position] = stub;
    return stubs;
  endfunction

  function automatic bit is_bad(input int block, input int stream, input int crossing);
    foreach (bad_words[i])
      if (bad_words[i].block == block && bad_words[i].stream == stream && bad_words[i].crossing == crossing)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] make_word(input int tag, input logic [47:0] stubs, input bit bad);
    logic [63:0] word;
    word = {1'b0, 6'd0, 9'(tag), stubs};
    word[63] = ^word[62:0] ^ bad;
    return word;
  endfunction

  function automatic logic [63:0] stream_word(input int index, input int stream);
    int tag;
    int block;
    int crossing;
    if (index <= RESYNC_INDEX)
      return make_word((OLD_TAG + index) % 512, '0, 1'b0);
    tag = (index - FIRST_INDEX) % 512;
    block = tag / 8;
    crossing = tag % 8;
    return make_word(tag, planned_stubs(block, stream, crossing), is_bad(block, stream, crossing));
  endfunction

  // Reference: store, damage and judge each word, then rank and pack the block
  function automatic logic [FRAME_BITS-1:0] expected_frame(input logic [5:0] block);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [2:0][15:0] stubs;
    logic [15:0] stub;
    logic [11:0] keys [$];
    logic [17:0] records [$];
    logic [11:0] key;
    logic [17:0] record;
    logic [3:0] magnitude;
    logic [FRAME_BITS-1:0] frame;
    bit error;
    bit check;
    bit damaged;
    int count;

    error = 1'b0;
    check = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int crossing = 0; crossing < 8; crossing++) begin

        // Store the word, as an error word when it is bad. Its age is
        // epoch 0 and the tag's bit 8, which is 1 from block 32.
        if (is_bad(block, stream, crossing)) begin
          lo = '0;
          hi = HI_ERROR;
        end else begin
          stubs = planned_stubs(block, stream, crossing);
          lo = stubs[1:0];
          hi = {16'd0, stubs[2]};
        end
        hi[17] = block[5];
        hi[19] = ^{hi[18:0], lo};

        // Apply the stored faults
        foreach (stored_faults[i])
          if (stored_faults[i].block == block && stored_faults[i].stream == stream && stored_faults[i].crossing == crossing) begin
            if (stored_faults[i].half == 0)
              lo ^= stored_faults[i].flip;
            else
              hi ^= stored_faults[i].flip;
          end

        // Judge it: parity and age, then the error bit
        damaged = (^{hi[19:0], lo}) || hi[18] != 1'b0 || hi[17] != block[5];
        if (damaged) begin
          check = 1'b1;
          continue;
        end
        if (hi[16]) begin
          error = 1'b1;
          continue;
        end

        // Rank the stubs by absolute bend, crossing, front-end id and position
        stubs = {hi[15:0], lo};
        for (int position = 0; position < 3; position++) begin
          stub = stubs[position];
          if (!stub[15])
            continue;
          magnitude = stub[11] ? 4'(-stub[11:8]) : stub[11:8];
          key = {magnitude, 3'(crossing), 3'(stream), 2'(position)};
          record = {3'(stream), 3'(crossing), stub[7:0], stub[11:8]};
          keys.push_back(key);
          records.push_back(record);
        end
      end
    end

    // Sort by key
    for (int i = 0; i < keys.size(); i++)
      for (int j = i + 1; j < keys.size(); j++)
        if (keys[j] < keys[i]) begin
          key = keys[i];
          keys[i] = keys[j];
          keys[j] = key;
          record = records[i];
          records[i] = records[j];
          records[j] = record;
        end

    // Pack the 2S frame
    count = records.size() > FRAME_RECORDS ? FRAME_RECORDS : records.size();
    frame = '0;
    frame[FRAME_BITS-1 -: 16] = {6'(block), 5'(count), records.size() > FRAME_RECORDS, 1'b0, 1'b0, error, check};
    for (int r = 0; r < count; r++)
      frame[FRAME_BITS - 17 - RECORD_BITS * r -: RECORD_BITS] = records[r];
    return frame;
  endfunction

  // Expected frames, by block
  logic [FRAME_BITS-1:0] expected [MAX_BLOCKS];
  longint expected_start_ps [MAX_BLOCKS];
  longint compare_end_ps = 0;

  function automatic longint sample_ps(input int index);
    return longint'(index + 1) * FE_PS;
  endfunction

  function automatic int last_index(input int block);
    return FIRST_INDEX + 8 * block + 7;
  endfunction

  task automatic prepare_frames();
    for (int block = 0; block < blocks; block++) begin
      expected[block] = expected_frame(6'(block));
      expected_start_ps[block] = sample_ps(last_index(block)) + LATENCY_HALF_CYCLES * HALF_CORE_PS;
    end
    compare_end_ps = expected_start_ps[blocks - 1];
  endtask

  // Drive the command byte and the words 11.0 ns after the clk_fe edge before their sampling edge
  task automatic drive_streams(input int crossings);
    for (int n = 0; n < crossings; n++) begin
      wait_until(longint'(n) * FE_PS + DRIVE_PS);
      fe_command <= (n == RESYNC_INDEX) ? 8'hA1 : 8'hA0;
      for (int s = 0; s < STREAMS; s++)
        fe_word[s] <= stream_word(n, s);
    end
  endtask

  // Release the resets a quarter core cycle after a clk_core edge
  task automatic drive_resets();
    wait_until(longint'(RESET_CROSSINGS) * FE_PS + QUARTER_CORE_PS);
    rst_fe_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    $display("bench: resets released at %0d ps", now_ps());
  endtask

  // Damage the stored words of each block between its last write and its first read
  task automatic inject_faults();
    for (int block = 0; block < blocks; block++) begin
      wait_until(sample_ps(last_index(block)) + FAULT_PS);
      foreach (stored_faults[i]) begin
        if (stored_faults[i].block != block)
          continue;
        target_partition = stored_faults[i].stream / 2;
        target_stream = stored_faults[i].stream % 2;
        target_half = stored_faults[i].half;
        target_address = (8 * block + stored_faults[i].crossing) % 256;
        target_flip = stored_faults[i].flip;
        faults_requested++;
        request_count++;
        #0.001;
        if (applied_count != faults_requested)
          report_failure($sformatf("stored fault %0d (stream %0d, address %0d) reached %0d SRAMs instead of one",
                                   faults_requested, stored_faults[i].stream, target_address, applied_count - faults_requested + 1));
        else
          $display("bench: stream %0d address %0d %s flipped by %h", stored_faults[i].stream, target_address,
                   target_half == 0 ? "lo" : "hi", target_flip);
      end
    end
  endtask

  initial begin
    int crossings;
    foreach (fe_word[s])
      fe_word[s] = stream_word(0, s);
    void'($value$plusargs("test=%s", test_name));
    plan_run();
    if (stored_faults.size() == 0) begin
      $display("bench: unknown or missing +test=NAME (%s)", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    prepare_frames();
    $display("bench: test %s, %0d blocks, %0d bad words, %0d stored faults", test_name, blocks,
             bad_words.size(), stored_faults.size());

    // Keep the streams going past the last block, so that its frame is not the last word on the link
    crossings = last_index(blocks - 1) + 16;
    fork
      drive_streams(crossings);
      drive_resets();
      inject_faults();
    join_none
    wait_until(compare_end_ps + 26 * CORE_PS);

    if (frames_matched + failures == 0 || frames_received < blocks)
      report_failure($sformatf("%0d of %0d frames received", frames_received, blocks));
    if (applied_count != stored_faults.size())
      report_failure($sformatf("%0d of %0d stored faults applied", applied_count, stored_faults.size()));
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(real'(WATCHDOG_CYCLES * CORE_PS) / 1000.0);
    report_failure("watchdog expired");
    finish_run();
  end

  // Compare each frame with the next block's, in content and start time
  task automatic compare_frame(input logic [FRAME_BITS-1:0] received, input longint start_ps);
    int block;
    block = frames_received;
    frames_received++;
    if (block >= blocks) begin
      report_failure($sformatf("frame beyond the last block, word 0 at %0d ps\n  received %h", start_ps, received));
      return;
    end
    if (start_ps != expected_start_ps[block])
      report_failure($sformatf("block %0d: word 0 at %0d ps instead of %0d ps", block, start_ps, expected_start_ps[block]));
    if (received !== expected[block]) begin
      report_failure($sformatf("block %0d differs\n  expected header %h, %0d records\n  received header %h\n  expected %h\n  received %h",
                               block, expected[block][FRAME_BITS-1 -: 16], expected[block][FRAME_BITS-7 -: 5],
                               received[FRAME_BITS-1 -: 16], expected[block], received));
      return;
    end
    frames_matched++;
    $display("bench: block %0d matched, header %h", block, received[FRAME_BITS-1 -: 16]);
  endtask

  // Link monitor
  logic [FRAME_BITS-1:0] collected = '0;
  int words_collected = 0;
  longint frame_start_ps = 0;
  int link_low_edges = 0;
  bit link_reset_seen = 1'b0;
  bit link_known = 1'b0;

  // rst_link_n at the last four clk_link edges, the newest in bit 0
  logic [3:0] link_pin = '0;

  // Trust the link outputs from the edge after rst_link_n is seen low at two edges
  always @(posedge clk_link) begin
    if (link_reset_seen)
      link_known <= 1'b1;
    link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
    if (link_low_edges >= 2)
      link_reset_seen = 1'b1;
    link_pin = {link_pin[2:0], rst_link_n};
  end

  // Sample the pins half a link cycle after each rising edge. The outputs
  // are 0 until the second edge after rst_link_n rises and idle from the
  // edge after that until the first frame.
  always @(negedge clk_link) begin
    if (link_known) begin
      if ($isunknown(link_word) || $isunknown(link_strobe))
        report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));
      if (!link_pin[1] || !link_pin[2]) begin
        reset_words++;
        if (link_word !== '0 || link_strobe !== 1'b0)
          report_failure($sformatf("link_word %h, link_strobe %b in link reset, expected 0 and 0", link_word, link_strobe));
      end else if (!link_pin[3]) begin
        $display("bench: rst_link_n ended, first word %h with link_strobe %b at %0d ps",
                 link_word, link_strobe, now_ps() - HALF_LINK_PS);
        if (link_word !== IDLE_CODE || link_strobe !== 1'b0)
          report_failure($sformatf("first word after rst_link_n %h with link_strobe %b, expected %h with link_strobe 0",
                                   link_word, link_strobe, IDLE_CODE));
        idle_words++;
      end else if (link_strobe === 1'b1) begin
        if (words_collected != 0)
          report_failure($sformatf("link_strobe high on word %0d", words_collected));
        collected[FRAME_BITS - 1 -: WORD_BITS] = link_word;
        frame_start_ps = now_ps() - HALF_LINK_PS;
        words_collected = 1;
      end else if (words_collected != 0) begin
        collected[FRAME_BITS - 1 - WORD_BITS * words_collected -: WORD_BITS] = link_word;
        words_collected++;
        if (words_collected == FRAME_WORDS) begin
          words_collected = 0;
          if (frame_start_ps <= compare_end_ps)
            compare_frame(collected, frame_start_ps);
        end
      end else begin
        idle_words++;
        if (link_word !== IDLE_CODE)
          report_failure($sformatf("idle word %h, expected %h", link_word, IDLE_CODE));
      end
    end
  end

endmodule
