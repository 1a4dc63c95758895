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
  localparam longint LINK_PS = 12498;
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

  // Idle word of the link, sent with link_strobe low while no frame is due
  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;

  // Last event before a stretch of idle words
  localparam int EVENT_START = 0;
  localparam int EVENT_RESYNC = 1;
  localparam int EVENT_FE_RESET = 2;
  localparam int EVENT_FE_RESYNC = 3;
  localparam int EVENT_CORE_RESET = 4;
  localparam int EVENT_LINK_RESET = 5;
  localparam int EVENTS = 6;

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
  bit expected_stopped [MAX_FRAMES];
  longint compare_end_ps = 0;
  longint run_end_ps = 0;

  // Results
  int failures = 0;
  bit finished = 1'b0;
  int next_expected = 0;
  int frames_received = 0;
  int frames_matched = 0;
  int optional_absent = 0;
  int stopped_absent = 0;
  longint latency_min_half = 0;
  longint latency_max_half = 0;
  longint frame_gap_max_half = 0;
  longint previous_ref = -1;
  longint previous_start_ps = 0;
  longint stubs_offered = 0;
  longint crossings_offered = 0;

  // Idle words checked, by the last event before their stretch
  int last_event = EVENT_START;
  int last_event_crossing = 0;
  longint idle_words [EVENTS] = '{default: 0};
  longint idle_between_frames = 0;
  longint reset_words_total = 0;
  int link_releases = 0;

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

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_START: return "power-up";
      EVENT_RESYNC: return "resync";
      EVENT_FE_RESET: return "rst_fe_n";
      EVENT_FE_RESYNC: return "the resync after rst_fe_n";
      EVENT_CORE_RESET: return "rst_core_n";
      default: return "rst_link_n";
    endcase
  endfunction

  function automatic int crossing_now();
    return int'(now_ps() / FE_PS);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    end_idle_stretch(1'b0);
    $display("bench: idle words checked: %0d after power-up, %0d after a resync, %0d after rst_fe_n, %0d after the resync that follows it, %0d after rst_core_n, %0d after rst_link_n, %0d of them between frames",
             idle_words[EVENT_START], idle_words[EVENT_RESYNC], idle_words[EVENT_FE_RESET], idle_words[EVENT_FE_RESYNC],
             idle_words[EVENT_CORE_RESET], idle_words[EVENT_LINK_RESET], idle_between_frames);
    $display("bench: %0d words checked in link reset, %0d first words after rst_link_n ends",
             reset_words_total, link_releases);
    $display("bench: %0d frames stopped by rst_link_n, %0d of them before word 0, %0d frames sampled at the first edge after rst_link_n ends",
             frames_stopped, stopped_before_start, release_frames);
    if (frames_matched > 0) begin
      $display("FIGURE latency_cycles %s", half_cycles(latency_max_half));
      $display("FIGURE latency_spread_cycles %s", half_cycles(latency_max_half - latency_min_half));
      $display("FIGURE frame_cycles %s", half_cycles(frame_gap_max_half));
      $display("FIGURE stubs_per_crossing %0d", stubs_offered / crossings_offered);
    end
    $display("bench: %0d frames received, %0d matched, %0d optional absent, %0d stopped absent, %0d failures",
             frames_received, frames_matched, optional_absent, stopped_absent, failures);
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

  // Find the cases in the tree that holds this file. A patched copy of the
  // tree is run from the repository root, whose own cases are the old ones.
  function automatic string case_folder();
    string source;
    string suffix;
    source = `__FILE__;
    suffix = "tb/concentrator_tb.sv";
    if (source.len() >= suffix.len() && source.substr(source.len() - suffix.len(), source.len() - 1) == suffix)
      return {source.substr(0, source.len() - suffix.len() - 1), "tests/cases/"};
    return "tests/cases/";
  endfunction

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
    stim_file = {case_folder(), test_name, ".stim"};
    frames_file = {case_folder(), test_name, ".frames"};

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
      if (reference >= FRAME_BITS'(crossings) || flags > FRAME_BITS'(3) || expected_frame(k) === '1) begin
        case_problem = $sformatf("frame %0d has a bad REF, FLAGS or FRAME token", k);
        return;
      end
      expected_ref[k] = longint'(reference);
      expected_optional[k] = flags[0];
      expected_stopped[k] = flags[1];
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
    $display("bench: test %s from %s, %0d crossings, %0d frames listed", test_name, stim_file, crossings, expected_count);
  endtask

  // Drive CMD and words 11.0 ns after the clk_fe edge before their sampling edge
  task automatic drive_streams();
    for (int n = 0; n < crossings; n++) begin
      wait_until(longint'(n) * FE_PS + DRIVE_PS);
      fe_command <= stim[stim_index(n, 0)][7:0];
      for (int s = 0; s < STREAMS; s++)
        fe_word[s] <= stim[stim_index(n, 2 + s)];
      if (stim[stim_index(n, 0)][7:0] == 8'hA1) begin
        last_event = (last_event == EVENT_FE_RESET) ? EVENT_FE_RESYNC : EVENT_RESYNC;
        last_event_crossing = n;
      end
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

      // Note a reset of the fe or core domain for the idle-word lines
      if (rst_fe_n && !control[0]) begin
        last_event = EVENT_FE_RESET;
        last_event_crossing = n;
      end
      if (rst_core_n && !control[1]) begin
        last_event = EVENT_CORE_RESET;
        last_event_crossing = n;
      end
      rst_fe_n <= control[0];
      rst_core_n <= control[1];
      rst_link_n <= control[2];
    end
  endtask

  // Check that every frame sent whole left at the same latency
  task automatic check_latency();
    if (frames_matched > 0 && (latency_min_half != LATENCY_HALF_CYCLES || latency_max_half != LATENCY_HALF_CYCLES))
      report_failure($sformatf("latency from %s to %s core cycles, expected %s for every frame",
                               half_cycles(latency_min_half), half_cycles(latency_max_half),
                               half_cycles(LATENCY_HALF_CYCLES)));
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
        if (expected_stopped[k])
          stopped_absent++;
        else if (!expected_optional[k])
          report_failure($sformatf("frame %0d (REF %0d) never received", k, expected_ref[k]));
        else
          optional_absent++;
      check_latency();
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
      if (!expected_optional[next_expected] && !expected_stopped[next_expected]
          && expected_frame(next_expected) === received) begin
        report_failure($sformatf("frame %0d (REF %0d) late, word 0 at %0d ps instead of %0d ps, latency %s cycles",
                                 next_expected, expected_ref[next_expected], start_ps,
                                 expected_start_ps[next_expected],
                                 half_cycles(latency_half_cycles(next_expected, start_ps))));
        record_match(next_expected, start_ps);
        next_expected++;
        return;
      end
      if (expected_stopped[next_expected])
        stopped_absent++;
      else if (expected_optional[next_expected])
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

    if (expected_stopped[next_expected])
      report_failure($sformatf("frame %0d (REF %0d) sent whole, but rst_link_n stops it", next_expected,
                               expected_ref[next_expected]));
    else if (expected_frame(next_expected) === received)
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
  bit frame_seen = 1'b0;

  // rst_link_n at the last four clk_link edges, the newest in bit 0
  logic [3:0] link_pin = '0;

  // Current stretch of idle words, and the words of the current link reset
  int stretch_words = 0;
  int stretch_wrong = 0;
  int stretch_event = EVENT_START;
  int stretch_event_crossing = 0;
  bit stretch_after_frame = 1'b0;
  longint stretch_start_ps = 0;
  int reset_words = 0;

  // Link reset edges seen by each listed frame, as offsets from its word 0
  // edge: -2 samples frame_ready, -1 copies the frame, 0 to 15 give the words
  localparam int NO_RESET = FRAME_WORDS;
  int held_offset [MAX_FRAMES] = '{default: NO_RESET};
  int watch = 0;
  int edges_after_release = 0;
  int frames_stopped = 0;
  int stopped_before_start = 0;
  int release_frames = 0;
  int release_frame = -1;

  function automatic string edge_name(input int offset);
    if (offset == -2)
      return "frame_ready sample";
    if (offset == -1)
      return "copy";
    return $sformatf("word %0d", offset);
  endfunction

  // Follow the frames whose edges include this one, and check what the
  // serializer's reset does to them
  task automatic watch_frames(input bit held);
    longint edge_ps;
    int offset;
    logic [WORD_BITS-1:0] word_zero;
    edge_ps = now_ps() - HALF_LINK_PS;
    while (watch < expected_count && expected_start_ps[watch] + (FRAME_WORDS - 1) * LINK_PS < edge_ps)
      watch++;
    for (int k = watch; k < expected_count && expected_start_ps[k] - 2 * LINK_PS <= edge_ps; k++) begin
      offset = int'((edge_ps - expected_start_ps[k]) / LINK_PS);
      if (held && held_offset[k] == NO_RESET)
        held_offset[k] = offset;
      word_zero = expected_frame(k)[FRAME_BITS - 1 -: WORD_BITS];

      // Note a frame_ready sampled at the first edge after the reset ends
      if (offset == -2 && !held && edges_after_release == 1 && !expected_optional[k]) begin
        $display("bench: frame %0d (REF %0d): frame_ready sampled at the first clk_link edge after rst_link_n ends",
                 k, expected_ref[k]);
        release_frame = k;
        release_frames++;
      end
      if (release_frame == k && offset == -1 && (link_word !== IDLE_CODE || link_strobe !== 1'b0))
        report_failure($sformatf("frame %0d: word %h with link_strobe %b at the second edge after rst_link_n ends, expected %h with link_strobe 0",
                                 k, link_word, link_strobe, IDLE_CODE));
      if (release_frame == k && offset == 0 && (link_word !== word_zero || link_strobe !== 1'b1))
        report_failure($sformatf("frame %0d: word %h with link_strobe %b at the third edge after rst_link_n ends, expected word 0 %h with link_strobe 1",
                                 k, link_word, link_strobe, word_zero));

      // A reset at the sample or the copy edge leaves no word of the frame
      if (offset == 0 && held_offset[k] < 0 && link_strobe !== 1'b0)
        report_failure($sformatf("frame %0d (REF %0d) starts, but rst_link_n held the link at its %s edge",
                                 k, expected_ref[k], edge_name(held_offset[k])));

      // Hold the list to the edges of the reset
      if (offset == FRAME_WORDS - 1) begin
        if (held_offset[k] != NO_RESET) begin
          frames_stopped++;
          if (held_offset[k] <= 0)
            stopped_before_start++;
          $display("bench: frame %0d (REF %0d) stopped by rst_link_n at its %s edge", k, expected_ref[k],
                   edge_name(held_offset[k]));
        end
        if (expected_stopped[k] && held_offset[k] == NO_RESET)
          report_failure($sformatf("frame %0d (REF %0d) listed as stopped, but rst_link_n left it alone", k, expected_ref[k]));
        if (!expected_stopped[k] && held_offset[k] != NO_RESET)
          report_failure($sformatf("frame %0d (REF %0d) listed as sent, but rst_link_n held the link at its %s edge",
                                   k, expected_ref[k], edge_name(held_offset[k])));
      end
    end
  endtask

  // End the stretch of idle words, with between_frames set when a frame ends it
  task automatic end_idle_stretch(input bit between_frames);
    string notes;
    if (stretch_words == 0)
      return;
    notes = "";
    if (between_frames && stretch_after_frame) begin
      idle_between_frames += stretch_words;
      notes = ", between frames";
    end
    if (stretch_wrong > 0)
      notes = {notes, $sformatf(", %0d of them wrong", stretch_wrong)};
    $display("bench: %0d idle words from %0d ps, after %s at crossing %0d%s", stretch_words, stretch_start_ps,
             event_name(stretch_event), stretch_event_crossing, notes);
    stretch_words = 0;
    stretch_wrong = 0;
  endtask

  // Check one idle word against the code
  task automatic check_idle_word();
    if (stretch_words == 0) begin
      stretch_event = last_event;
      stretch_event_crossing = last_event_crossing;
      stretch_after_frame = frame_seen;
      stretch_start_ps = now_ps() - HALF_LINK_PS;
    end
    stretch_words++;
    idle_words[stretch_event]++;
    if (link_word !== IDLE_CODE || link_strobe !== 1'b0) begin
      if (stretch_wrong == 0)
        report_failure($sformatf("idle word %h with link_strobe %b, expected %h with link_strobe 0, word %0d after %s at crossing %0d",
                                 link_word, link_strobe, IDLE_CODE, stretch_words, event_name(stretch_event),
                                 stretch_event_crossing));
      stretch_wrong++;
    end
  endtask

  // Trust the link outputs from the edge after rst_link_n is seen low at two edges
  always @(posedge clk_link) begin
    if (link_reset_seen)
      link_known <= 1'b1;
    link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
    if (link_low_edges >= 2)
      link_reset_seen = 1'b1;
    link_pin = {link_pin[2:0], rst_link_n};
  end

  // Sample the pins half a link cycle after each rising edge. The
  // synchronizer passes a change of rst_link_n on at the second edge after
  // it, so the outputs are 0 from the second edge after the fall, still 0 at
  // the second edge after the rise, and idle from the edge after that.
  always @(negedge clk_link) begin
    if (link_known) begin
      if ($isunknown(link_word) || $isunknown(link_strobe))
        report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));

      // Count the edges since the serializer left reset
      if (!link_pin[1] || !link_pin[2])
        edges_after_release = 0;
      else
        edges_after_release++;

      if (!link_pin[1] || !link_pin[2]) begin
        end_idle_stretch(1'b0);
        if (words_collected != 0) begin
          $display("bench: frame cut by rst_link_n after %0d words", words_collected);
          frame_seen = 1'b1;
        end
        words_collected = 0;
        reset_words++;
        reset_words_total++;
        if (link_word !== '0 || link_strobe !== 1'b0)
          report_failure($sformatf("link_word %h, link_strobe %b in link reset, expected 0 and 0", link_word, link_strobe));

      end else if (!link_pin[3]) begin
        if (link_releases > 0) begin
          last_event = EVENT_LINK_RESET;
          last_event_crossing = crossing_now();
        end
        link_releases++;
        $display("bench: rst_link_n ended after %0d words in reset, first word %h with link_strobe %b at %0d ps",
                 reset_words, link_word, link_strobe, now_ps() - HALF_LINK_PS);
        reset_words = 0;
        if (link_word !== IDLE_CODE || link_strobe !== 1'b0)
          report_failure($sformatf("first word after rst_link_n %h with link_strobe %b, expected %h with link_strobe 0",
                                   link_word, link_strobe, IDLE_CODE));
        else
          check_idle_word();

      end else if (link_strobe === 1'b1) begin
        end_idle_stretch(1'b1);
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
          frame_seen = 1'b1;
          if (frame_start_ps <= compare_end_ps)
            compare_frame(collected, frame_start_ps);
        end

      end else begin
        check_idle_word();
      end

      watch_frames(!link_pin[1] || !link_pin[2]);
    end
  end

endmodule
