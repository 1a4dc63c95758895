// Concentrator top-level testbench
module concentrator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;

  // Time base in picoseconds
  localparam longint CORE_PS = 8332;
  localparam longint HALF_CORE_PS = 4166;
  localparam longint QUARTER_CORE_PS = 2083;
  localparam longint FE_PS = 3 * CORE_PS;
  localparam longint HALF_LINK_PS = 6249;
  localparam longint DRIVE_PS = 11000;

  // Frame timing in half and whole core cycles
  localparam longint LATENCY_HALF_CYCLES = 63;
  localparam longint COMPARE_END_HALF_CYCLES = 64;
  localparam longint RUN_END_CYCLES = 60;
  localparam longint WATCHDOG_CYCLES = 200;

  // Case file sizes
  localparam int MAX_CROSSINGS = 16384;
  localparam int MAX_FRAMES = 4096;
  localparam int STIM_TOKENS = 10;
  localparam int FRAME_TOKENS = 3;
  localparam int FRAME_WORDS = FRAME_BITS / WORD_BITS;
  localparam int MAX_FAILURES = 10;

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

  // Case contents
  logic [63:0] stim [1 + STIM_TOKENS * MAX_CROSSINGS + 1];
  logic [FRAME_BITS-1:0] frame_tokens [1 + FRAME_TOKENS * MAX_FRAMES + 1];
  string test_name = "";
  string case_problem = "";
  int crossings = 0;
  int expected_count = 0;
  longint expected_ref [MAX_FRAMES];
  longint expected_start_ps [MAX_FRAMES];
  bit expected_optional [MAX_FRAMES];
  longint compare_end_ps = 0;
  longint run_end_ps = 0;

  // Results
  int failures = 0;
  bit finished = 1'b0;
  int next_expected = 0;
  int frames_received = 0;
  int frames_matched = 0;
  int optional_absent = 0;
  longint latency_min_half = 0;
  longint latency_max_half = 0;
  longint frame_gap_max_half = 0;
  longint previous_ref = -1;
  longint previous_start_ps = 0;
  longint stubs_offered = 0;
  longint crossings_offered = 0;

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

  function automatic string half_cycles(input longint half);
    if (half % 2 == 0)
      return $sformatf("%0d", half / 2);
    return $sformatf("%0d.5", half / 2);
  endfunction

  function automatic int stim_index(input int crossing, input int token);
    return 1 + STIM_TOKENS * crossing + token;
  endfunction

  function automatic logic [FRAME_BITS-1:0] expected_frame(input int k);
    return frame_tokens[1 + FRAME_TOKENS * k + 2];
  endfunction

  function automatic longint latency_half_cycles(input int k, input longint start_ps);
    return (start_ps - (expected_ref[k] + 1) * FE_PS) / HALF_CORE_PS;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (frames_matched > 0) begin
      $display("FIGURE latency_cycles %s", half_cycles(latency_max_half));
      $display("FIGURE latency_spread_cycles %s", half_cycles(latency_max_half - latency_min_half));
      $display("FIGURE frame_cycles %s", half_cycles(frame_gap_max_half));
      $display("FIGURE stubs_per_crossing %0d", stubs_offered / crossings_offered);
    end
    $display("bench: %0d frames received, %0d matched, %0d optional absent, %0d failures",
             frames_received, frames_matched, optional_absent, failures);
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

  // Load and check the case files
  task automatic load_case();
    string stim_file;
    string frames_file;
    int handle;
    logic [63:0] control;
    logic [FRAME_BITS-1:0] reference;
    logic [FRAME_BITS-1:0] flags;

    if (!$value$plusargs("test=%s", test_name)) begin
      case_problem = "no +test=NAME given";
      return;
    end
    stim_file = {"tests/cases/", test_name, ".stim"};
    frames_file = {"tests/cases/", test_name, ".frames"};

    // Check that both files can be read
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      case_problem = {"cannot open ", stim_file};
      return;
    end
    $fclose(handle);
    handle = $fopen(frames_file, "r");
    if (handle == 0) begin
      case_problem = {"cannot open ", frames_file};
      return;
    end
    $fclose(handle);

    // Fill with ones before reading, so that a short file leaves tokens that fail the checks below
    foreach (stim[i])
      stim[i] = '1;
    foreach (frame_tokens[i])
      frame_tokens[i] = '1;
    $readmemh(stim_file, stim);
    $readmemh(frames_file, frame_tokens);

    // Check the stimulus
    if (stim[0] == 64'd0 || stim[0] > 64'(MAX_CROSSINGS)) begin
      case_problem = "crossing count out of range";
      return;
    end
    crossings = int'(stim[0]);
    for (int n = 0; n < crossings; n++) begin
      control = stim[stim_index(n, 1)];
      if (stim[stim_index(n, 0)] > 64'hFF || control > 64'hFF || control[7:6] != 2'd0
          || control[3] || control[5:4] == 2'd3) begin
        case_problem = $sformatf("crossing %0d has a bad CMD or CTRL token", n);
        return;
      end
    end
    if (stim[stim_index(crossings, 0)] !== '1) begin
      case_problem = "more stimulus tokens than crossings";
      return;
    end

    // Check the expected frames
    if (frame_tokens[0] > FRAME_BITS'(MAX_FRAMES)) begin
      case_problem = "frame count out of range";
      return;
    end
    expected_count = int'(frame_tokens[0]);
    for (int k = 0; k < expected_count; k++) begin
      reference = frame_tokens[1 + FRAME_TOKENS * k];
      flags = frame_tokens[1 + FRAME_TOKENS * k + 1];
      if (reference >= FRAME_BITS'(crossings) || flags > FRAME_BITS'(1) || expected_frame(k) === '1) begin
        case_problem = $sformatf("frame %0d has a bad REF, FLAGS or FRAME token", k);
        return;
      end
      expected_ref[k] = longint'(reference);
      expected_optional[k] = flags[0];
      expected_start_ps[k] = (6 * (expected_ref[k] + 1) + LATENCY_HALF_CYCLES) * HALF_CORE_PS;
      if (k > 0 && expected_ref[k] <= expected_ref[k - 1]) begin
        case_problem = $sformatf("frame %0d is out of order", k);
        return;
      end
    end
    if (frame_tokens[1 + FRAME_TOKENS * expected_count] !== '1) begin
      case_problem = "more frame tokens than frames";
      return;
    end

    compare_end_ps = (6 * longint'(crossings) + COMPARE_END_HALF_CYCLES) * HALF_CORE_PS;
    run_end_ps = (3 * longint'(crossings) + RUN_END_CYCLES) * CORE_PS;
    $display("bench: test %s, %0d crossings, %0d frames listed", test_name, crossings, expected_count);
  endtask

  // Drive CMD and words 11.0 ns after the clk_fe edge before their sampling edge
  task automatic drive_streams();
    for (int n = 0; n < crossings; n++) begin
      wait_until(longint'(n) * FE_PS + DRIVE_PS);
      fe_command <= stim[stim_index(n, 0)][7:0];
      for (int s = 0; s < STREAMS; s++)
        fe_word[s] <= stim[stim_index(n, 2 + s)];
      if (n % 256 == 255)
        $display("bench: crossing %0d of %0d", n + 1, crossings);
    end
    $display("bench: stimulus done at %0d ps", now_ps());
  endtask

  // Apply reset levels a quarter core cycle after the clk_core edge of their
  // phase, which keeps them off every clk_link edge as well.
  task automatic drive_resets();
    logic [7:0] control;
    for (int n = 0; n < crossings; n++) begin
      control = stim[stim_index(n, 1)][7:0];
      wait_until((3 * longint'(n + 1) + longint'(control[5:4])) * CORE_PS + QUARTER_CORE_PS);
      rst_fe_n <= control[0];
      rst_core_n <= control[1];
      rst_link_n <= control[2];
    end
  endtask

  initial begin
    foreach (fe_word[s])
      fe_word[s] = '0;
    load_case();
    if (case_problem != "") begin
      $display("bench: case %s: %s", test_name, case_problem);
      $display("BENCH FAIL");
      $finish;
    end else begin
      fork
        drive_streams();
        drive_resets();
      join_none
      wait_until(run_end_ps);
      $display("bench: case ended at %0d ps", now_ps());

      // Check that every listed frame that is not optional has arrived
      for (int k = next_expected; k < expected_count; k++)
        if (!expected_optional[k])
          report_failure($sformatf("frame %0d (REF %0d) never received", k, expected_ref[k]));
        else
          optional_absent++;
      finish_run();
    end
  end

  // Stop a run that outlives its case
  initial begin
    wait (run_end_ps > 0);
    wait_until(run_end_ps + WATCHDOG_CYCLES * CORE_PS);
    report_failure("watchdog expired");
    finish_run();
  end

  // Count the valid stubs offered in a block's eight crossings
  task automatic count_offered_stubs(input longint reference);
    logic [63:0] word;
    for (longint n = (reference >= 7) ? reference - 7 : 0; n <= reference; n++) begin
      crossings_offered++;
      for (int s = 0; s < STREAMS; s++) begin
        word = stim[stim_index(int'(n), 2 + s)];
        stubs_offered += longint'(word[15]) + longint'(word[31]) + longint'(word[47]);
      end
    end
  endtask

  task automatic record_match(input int k, input longint start_ps);
    longint latency_half;
    longint gap_half;
    latency_half = latency_half_cycles(k, start_ps);
    if (frames_matched == 0 || latency_half < latency_min_half)
      latency_min_half = latency_half;
    if (frames_matched == 0 || latency_half > latency_max_half)
      latency_max_half = latency_half;

    // Measure the frame spacing only between consecutive blocks
    gap_half = (start_ps - previous_start_ps) / HALF_CORE_PS;
    if (previous_ref >= 0 && expected_ref[k] == previous_ref + 8 && gap_half > frame_gap_max_half)
      frame_gap_max_half = gap_half;
    previous_ref = expected_ref[k];
    previous_start_ps = start_ps;

    frames_matched++;
    count_offered_stubs(expected_ref[k]);
  endtask

  task automatic report_difference(input int k, input logic [FRAME_BITS-1:0] received);
    logic [FRAME_BITS-1:0] expected;
    logic [WORD_BITS-1:0] expected_word;
    logic [WORD_BITS-1:0] received_word;
    expected = expected_frame(k);
    report_failure($sformatf("frame %0d (REF %0d) differs\n  expected %h\n  received %h",
                             k, expected_ref[k], expected, received));
    for (int i = 0; i < FRAME_WORDS; i++) begin
      expected_word = expected[FRAME_BITS - 1 - WORD_BITS * i -: WORD_BITS];
      received_word = received[FRAME_BITS - 1 - WORD_BITS * i -: WORD_BITS];
      if (expected_word !== received_word)
        $display("  word %0d expected %h received %h", i, expected_word, received_word);
    end
  endtask

  // Match a received frame against the list by its start time
  task automatic compare_frame(input logic [FRAME_BITS-1:0] received, input longint start_ps);
    frames_received++;

    // Pass over entries whose time has gone, unless the frame is one of them arriving late
    while (next_expected < expected_count && expected_start_ps[next_expected] < start_ps) begin
      if (!expected_optional[next_expected] && expected_frame(next_expected) === received) begin
        report_failure($sformatf("frame %0d (REF %0d) late, word 0 at %0d ps instead of %0d ps, latency %s cycles",
                                 next_expected, expected_ref[next_expected], start_ps,
                                 expected_start_ps[next_expected],
                                 half_cycles(latency_half_cycles(next_expected, start_ps))));
        record_match(next_expected, start_ps);
        next_expected++;
        return;
      end
      if (expected_optional[next_expected])
        optional_absent++;
      else
        report_failure($sformatf("frame %0d (REF %0d) missing, due at %0d ps",
                                 next_expected, expected_ref[next_expected], expected_start_ps[next_expected]));
      next_expected++;
    end

    if (next_expected >= expected_count) begin
      report_failure($sformatf("unlisted frame with word 0 at %0d ps\n  received %h", start_ps, received));
      return;
    end

    // An early frame is either the next entry ahead of time or an unlisted one
    if (expected_start_ps[next_expected] > start_ps) begin
      if (expected_frame(next_expected) === received) begin
        report_failure($sformatf("frame %0d (REF %0d) early, word 0 at %0d ps instead of %0d ps, latency %s cycles",
                                 next_expected, expected_ref[next_expected], start_ps,
                                 expected_start_ps[next_expected],
                                 half_cycles(latency_half_cycles(next_expected, start_ps))));
        record_match(next_expected, start_ps);
        next_expected++;
      end else begin
        report_failure($sformatf("unlisted frame with word 0 at %0d ps, before frame %0d due at %0d ps\n  received %h",
                                 start_ps, next_expected, expected_start_ps[next_expected], received));
      end
      return;
    end

    if (expected_frame(next_expected) === received)
      record_match(next_expected, start_ps);
    else
      report_difference(next_expected, received);
    next_expected++;
  endtask

  // Link monitor state
  logic [FRAME_BITS-1:0] collected = '0;
  int words_collected = 0;
  longint frame_start_ps = 0;
  int link_low_edges = 0;
  bit link_reset_seen = 1'b0;
  bit link_known = 1'b0;

  // Trust the link outputs from the edge after rst_link_n is seen low at two edges
  always @(posedge clk_link) begin
    if (link_reset_seen)
      link_known <= 1'b1;
    link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
    if (link_low_edges >= 2)
      link_reset_seen = 1'b1;
  end

  // Sample the pins half a link cycle after each rising edge
  always @(negedge clk_link) begin
    if (link_known) begin
      if ($isunknown(link_word) || $isunknown(link_strobe))
        report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));

      if (!rst_link_n) begin
        words_collected = 0;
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
      end else if (link_word !== '0) begin
        report_failure($sformatf("idle word %h", link_word));
      end
    end
  end

endmodule
