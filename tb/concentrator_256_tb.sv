// Concentrator testbench, tag wraps of the 256-entry alignment memory
module concentrator_256_tb;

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

  // Word 0 of a frame leaves 31.5 core cycles after the clk_fe edge that
  // samples the block's last crossing. A word driven after edge i is sampled
  // at edge i + 1, so crossing indices below are one less than the
  // crossing numbers of the interface.
  localparam longint LATENCY_HALF_CYCLES = 63;

  localparam int MAX_INDEX = 1200;
  localparam int MAX_RESYNCS = 4;
  localparam int RESET_INDEX = 4;
  localparam int LOST_RUN = 8;
  localparam int MAX_FAILURES = 10;
  localparam int MAX_STUBS = 3 * 8 * STREAMS;
  localparam int FRAME_WORDS = FRAME_BITS / WORD_BITS;
  localparam int RECORD_BITS = 18;
  localparam int SKEW_TIMEOUT_RESET = 8;
  localparam logic [3:0] SKEW_TIMEOUT_ADDRESS = 4'd10;
  localparam int WATCHDOG_CYCLES = 3 * MAX_INDEX + 300;

  // Idle word of the link, sent with link_strobe low while no frame is due
  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;

  localparam int IDLE = 0;
  localparam int SEEK = 1;
  localparam int LOCKED = 2;
  localparam int LOST = 3;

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
  int frames_missing = 0;
  int frames_flagged = 0;
  int idle_words = 0;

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
    $display("bench: %0d idle words checked", idle_words);
    $display("bench: %0d frames received, %0d matched, %0d with a stream missing, %0d with the error flag, %0d failures",
             frames_received, frames_matched, frames_missing, frames_flagged, failures);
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

  // Plan of a run: resync bytes, the crossing of each stream's new tag 0
  // after each, bad words, tags with bit 8 turned and skew_timeout packets
  int index_count = 0;
  int resync_count = 0;
  int resync_index [MAX_RESYNCS];
  int new_sequence [STREAMS][MAX_RESYNCS];
  int start_tag [STREAMS];
  bit bad [STREAMS][MAX_INDEX];
  bit tag_bit8 [STREAMS][MAX_INDEX];
  logic [7:0] packet_byte [MAX_INDEX];
  int timeout_written [MAX_INDEX];

  // A resync byte sent in crossing index applies to the words from index + 1
  // on, and each stream's new tag 0 follows after its delay (0 to 7)
  task automatic add_resync(input int index, input int delays [STREAMS]);
    resync_index[resync_count] = index;
    for (int s = 0; s < STREAMS; s++)
      new_sequence[s][resync_count] = index + 1 + delays[s];
    resync_count++;
  endtask

  task automatic add_bad(input int stream, input int first, input int count);
    for (int i = first; i < first + count; i++)
      bad[stream][i] = 1'b1;
  endtask

  // Send good words whose tag differs from the planned one in bit 8 alone
  task automatic add_tag_bit8(input int stream, input int first, input int count);
    for (int i = first; i < first + count; i++)
      tag_bit8[stream][i] = 1'b1;
  endtask

  // Write skew_timeout with a packet in four crossings from index on. The
  // written copy changes when the last data byte is sampled.
  task automatic add_timeout(input int index, input logic [7:0] crossings);
    packet_byte[index] = 8'hA2;
    packet_byte[index + 1] = {4'h5, SKEW_TIMEOUT_ADDRESS};
    packet_byte[index + 2] = {4'h5, crossings[7:4]};
    packet_byte[index + 3] = {4'h5, crossings[3:0]};
    timeout_written[index + 3] = int'(crossings);
  endtask

  task automatic plan_run();
    int delays [STREAMS];
    for (int s = 0; s < STREAMS; s++)
      start_tag[s] = 64 + 41 * s;
    foreach (packet_byte[i]) begin
      packet_byte[i] = '0;
      timeout_written[i] = -1;
    end
    case (test_name)

      // Eight streams at skews 0 to 7 through tag 256, and after a resync
      // at tags 320 to 330 with the skews turned round, through tags 256
      // and 0
      "wrap_skews": begin
        index_count = 1150;
        delays = '{0, 7, 3, 5, 1, 6, 2, 4};
        add_resync(8, delays);
        delays = '{7, 0, 4, 2, 6, 1, 5, 3};
        add_resync(8 + 330, delays);
      end

      // Stream 6 keeps its old tags until 30 crossings after the resync and
      // is timed out. It stays out across tags 256 and 0 until the next
      // resync, where stream 1 is timed out instead.
      "timeout_wrap": begin
        index_count = 1150;
        delays = '{0, 4, 7, 2, 5, 1, 30, 6};
        add_resync(8, delays);
        delays = '{3, 27, 0, 7, 2, 6, 1, 4};
        add_resync(8 + 600, delays);
      end

      // Stream 3 is lost across tag 256 and stream 5 across tag 0, stream 2
      // sends seven bad words across tag 256, and a resync brings them back
      "lost_wrap": begin
        index_count = 1150;
        delays = '{2, 0, 7, 4, 6, 1, 3, 5};
        add_resync(8, delays);
        add_bad(3, 9 + 4 + 250, LOST_RUN + 2);
        add_bad(2, 9 + 7 + 252, LOST_RUN - 1);
        add_bad(5, 9 + 1 + 508, LOST_RUN);
        add_bad(0, 9 + 2 + 509, 3);
        delays = '{5, 2, 0, 7, 3, 4, 6, 1};
        add_resync(8 + 560, delays);
        add_bad(3, 569 + 7 + 255, LOST_RUN);
      end

      // Stream 5 never locks, and the others, all at one skew, write tags
      // 256 to 263 over block 0 before the timeout of 250 crossings drops
      // it. The grid is set on block 32. After a resync stream 2 never
      // locks with a timeout of 255, the largest.
      "skew_timeout_long": begin
        index_count = 940;
        add_timeout(6, 250);
        delays = '{3, 3, 3, 3, 3, 3, 3, 3};
        add_resync(10, delays);
        add_bad(5, 0, 580);
        add_timeout(570, 255);
        delays = '{6, 6, 6, 6, 6, 6, 6, 6};
        add_resync(8 + 570, delays);
        add_bad(2, 579, 940 - 579);
      end

      // Tags with bit 8 turned while locked: single words in streams 1 and
      // 4, seven in a row across tag 256 in stream 3, and eight in a row,
      // which lose stream 6. After a resync streams 0, 2 and 7 send new
      // tags 256 and up before their first tag in block 0: stream 2 until
      // it jumps to tag 2, and streams 0 and 7 until crossings r + 7 and
      // r + 8. From r + 8 on, any tag of block 0 would be taken.
      "errors_tag_bit8": begin
        index_count = 720;
        delays = '{1, 6, 0, 4, 7, 2, 5, 3};
        add_resync(8, delays);
        add_tag_bit8(1, 9 + 6 + 3, 1);
        add_tag_bit8(4, 9 + 7 + 130, 1);
        add_tag_bit8(3, 9 + 4 + 253, 7);
        add_tag_bit8(6, 9 + 5 + 200, LOST_RUN);
        add_tag_bit8(1, 9 + 6 + 258, 1);
        delays = '{0, 3, 2, 5, 4, 6, 3, 1};
        add_resync(8 + 300, delays);
        add_tag_bit8(0, 309, 7);
        add_tag_bit8(2, 309 + 2, 2);
        add_tag_bit8(7, 309 + 1, 7);
      end

      default: index_count = 0;
    endcase
  endtask

  // Stream words: a stub in every fourth crossing of each stream, with a
  // strip and bend that tell the crossings of the run apart
  function automatic logic [47:0] planned_stubs(input int stream, input int index);
    logic [2:0][15:0] stubs;
    int bend;
    stubs = '0;
    if ((index + stream) % 4 == 0) begin
      bend = (5 * index + 3 * stream) % 15 - 7;
      stubs[(index + stream) % 3] = {1'b1, 3'(index % 8), 4'(bend), 8'(index / 4) ^ 8'(37 * stream)};
    end
    return stubs;
  endfunction

  function automatic int planned_tag(input int stream, input int index);
    int tag;
    tag = (start_tag[stream] + index) % 512;
    for (int k = 0; k < resync_count; k++)
      if (index >= new_sequence[stream][k])
        tag = (index - new_sequence[stream][k]) % 512;
    return tag;
  endfunction

  function automatic logic [63:0] planned_word(input int stream, input int index);
    logic [63:0] word;
    word = {1'b0, 6'd0, 9'(planned_tag(stream, index)) ^ (tag_bit8[stream][index] ? 9'h100 : 9'h000), planned_stubs(stream, index)};
    word[63] = ^word[62:0] ^ bad[stream][index];
    return word;
  endfunction

  // Receiver model, one step per word, after Receiving and storing
  typedef struct {
    int period;
    int position;
    bit error;
    logic [47:0] stubs;
  } stored_t;

  int state [STREAMS];
  int period [STREAMS];
  int position [STREAMS];
  int first_tag [STREAMS];
  int bad_run [STREAMS];
  int done_position [STREAMS];
  int seek_start [STREAMS];
  bit tracked [STREAMS];
  int tracked_tag [STREAMS];
  int tracked_index [STREAMS];
  bit completed [STREAMS];
  stored_t memory [STREAMS][512];

  function automatic bit done_valid(input int stream);
    return state[stream] == LOCKED && done_position[stream] >= 0;
  endfunction

  task automatic store(input int stream, input logic [47:0] stubs, input bit error);
    memory[stream][position[stream] % 512] = '{period[stream], position[stream], error, stubs};
    if (position[stream] % 8 == 7) begin
      done_position[stream] = position[stream] / 8;
      completed[stream] = 1'b1;
    end
    position[stream]++;
  endtask

  task automatic model_word(input int stream, input int index, input bit resync);
    logic [63:0] word;
    bit good;
    int tag;
    word = planned_word(stream, index);
    good = !(^word) && word[62:57] == 6'd0;
    tag = int'(word[56:48]);
    completed[stream] = 1'b0;
    if (resync) begin
      state[stream] = SEEK;
      seek_start[stream] = index;
      done_position[stream] = -1;
    end

    // Seek, lock, store or give up
    case (state[stream])
      SEEK: begin
        if (good && tag < 8 && (!tracked[stream] || index >= seek_start[stream] + 7
                                || tag != (tracked_tag[stream] + index - tracked_index[stream]) % 512)) begin
          state[stream] = LOCKED;
          period[stream]++;
          position[stream] = tag;
          first_tag[stream] = tag;
          bad_run[stream] = 0;
          store(stream, word[47:0], 1'b0);
        end
      end
      LOCKED: begin
        if (good && tag == position[stream] % 512) begin
          bad_run[stream] = 0;
          store(stream, word[47:0], 1'b0);
        end else begin
          bad_run[stream]++;
          if (bad_run[stream] == LOST_RUN)
            state[stream] = LOST;
          else
            store(stream, '0, 1'b1);
        end
      end
      default: ;
    endcase

    if (good) begin
      tracked[stream] = 1'b1;
      tracked_tag[stream] = tag;
      tracked_index[stream] = index;
    end
  endtask

  // Scheduler model, after Scheduling: candidates, skew timeout and grid
  bit grid_set;
  int grid_index;
  logic [6:0] grid_block;
  bit [STREAMS-1:0] candidates;
  int first_completion;
  bit dropped;
  int skew_timeout = SKEW_TIMEOUT_RESET;
  int written_timeout = SKEW_TIMEOUT_RESET;

  task automatic clear_scheduler();
    grid_set = 1'b0;
    candidates = '1;
    first_completion = -1;
    dropped = 1'b0;
  endtask

  function automatic bit same_block(output logic [6:0] block);
    bit found;
    found = 1'b0;
    block = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (!candidates[s])
        continue;
      if (!done_valid(s) || (found && block != 7'(done_position[s])))
        return 1'b0;
      block = 7'(done_position[s]);
      found = 1'b1;
    end
    return found;
  endfunction

  task automatic sample_scheduler(input int index);
    bit event_seen;
    logic [6:0] block;
    if (grid_set)
      return;
    event_seen = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      event_seen |= candidates[s] && completed[s];
    if (event_seen && first_completion < 0)
      first_completion = index;
    if (event_seen && same_block(block)) begin
      grid_set = 1'b1;
      grid_index = index;
      grid_block = block;
      $display("bench: grid set by crossing %0d at block %0d, streams %b", index, block, candidates);
      return;
    end

    // Drop the candidates without a block once the timeout has run out
    if (first_completion < 0 || dropped || index < first_completion + skew_timeout)
      return;
    dropped = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      if (candidates[s] && !done_valid(s)) begin
        candidates[s] = 1'b0;
        $display("bench: stream %0d timed out at crossing %0d, %0d after the first completion", s, index, index - first_completion);
      end
  endtask

  // Rank keys and records being sorted
  logic [12:0] sort_keys [$];
  logic [17:0] sort_records [$];

  function automatic void sort_by_key();
    logic [12:0] key;
    logic [17:0] record;
    for (int i = 1; i < sort_keys.size(); i++)
      for (int j = i; j > 0 && sort_keys[j] < sort_keys[j - 1]; j--) begin
        key = sort_keys[j];
        sort_keys[j] = sort_keys[j - 1];
        sort_keys[j - 1] = key;
        record = sort_records[j];
        sort_records[j] = sort_records[j - 1];
        sort_records[j - 1] = record;
      end
  endfunction

  // Expected frame of a slot
  function automatic logic [FRAME_BITS-1:0] build_frame(input logic [6:0] block, input bit [STREAMS-1:0] mask);
    logic [12:0] keys [PARTITIONS][$];
    logic [17:0] records [PARTITIONS][$];
    logic [12:0] merged_keys [$];
    logic [17:0] merged_records [$];
    logic [12:0] key;
    logic [17:0] record;
    logic [2:0][15:0] stubs;
    logic [15:0] stub;
    logic [3:0] magnitude;
    logic [FRAME_BITS-1:0] frame;
    stored_t entry;
    bit error;
    bit check;
    int unwrapped;
    int place;
    int total;
    int count;

    error = 1'b0;
    check = 1'b0;
    total = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (!mask[s])
        continue;
      unwrapped = done_position[s] - ((done_position[s] - int'(block)) % 128);
      for (int crossing = 0; crossing < 8; crossing++) begin
        place = 8 * unwrapped + crossing;
        if (unwrapped == 0 && crossing < first_tag[s]) begin
          error = 1'b1;
          continue;
        end
        entry = memory[s][place % 512];
        if (entry.position != place || entry.period != period[s]) begin
          $display("bench: model reads stream %0d position %0d before it was written", s, place);
          failures++;
        end
        if ((place >> 9) % 2 != int'(block[6])) begin
          check = 1'b1;
          continue;
        end
        if (entry.error) begin
          error = 1'b1;
          continue;
        end

        // Keep the passing stubs with their rank keys, by partition
        stubs = entry.stubs;
        for (int slot = 0; slot < 3; slot++) begin
          stub = stubs[slot];
          if (!stub[15])
            continue;
          magnitude = stub[11] ? 4'(-stub[11:8]) : stub[11:8];
          key = {magnitude, 3'(crossing), 3'(s), 2'(slot)};
          record = {3'(s), 3'(crossing), stub[7:0], stub[11:8]};
          keys[s / 2].push_back(key);
          records[s / 2].push_back(record);
          total++;
        end
      end
    end

    // Keep the best LIST_DEPTH of each partition, then the best 16
    for (int p = 0; p < PARTITIONS; p++) begin
      sort_keys = keys[p];
      sort_records = records[p];
      sort_by_key();
      for (int i = 0; i < sort_keys.size() && i < LIST_DEPTH; i++) begin
        merged_keys.push_back(sort_keys[i]);
        merged_records.push_back(sort_records[i]);
      end
    end
    sort_keys = merged_keys;
    sort_records = merged_records;
    sort_by_key();
    count = sort_keys.size() > FRAME_RECORDS ? FRAME_RECORDS : sort_keys.size();

    // Pack the 2S frame
    frame = '0;
    frame[FRAME_BITS-1 -: 16] = {block[5:0], 5'(count), total > count, 1'b0, mask != '1, error, check};
    for (int r = 0; r < count; r++)
      frame[FRAME_BITS - 17 - RECORD_BITS * r -: RECORD_BITS] = sort_records[r];
    return frame;
  endfunction

  // Expected frames in order, with the crossing index of their slot
  logic [FRAME_BITS-1:0] expected_frames [$];
  longint expected_start_ps [$];
  int expected_index [$];
  longint compare_end_ps = 0;

  // Queue the frame of every slot. A resync drops the frames whose slot
  // comes 7 crossings or less before its byte.
  task automatic slot(input int index);
    logic [6:0] block;
    bit [STREAMS-1:0] mask;
    if (!grid_set || (index - grid_index) % 8 != 0)
      return;
    for (int k = 0; k < resync_count; k++)
      if (index >= resync_index[k] - 7 && index <= resync_index[k])
        return;
    block = 7'(int'(grid_block) + (index - grid_index) / 8);
    for (int s = 0; s < STREAMS; s++)
      mask[s] = candidates[s] && done_valid(s)
        && (7'(done_position[s]) == block || 7'(done_position[s]) == 7'(block + 7'd1));
    expected_frames.push_back(build_frame(block, mask));
    expected_start_ps.push_back(longint'(index + 1) * FE_PS + LATENCY_HALF_CYCLES * HALF_CORE_PS);
    expected_index.push_back(index);
  endtask

  // Drive the words and command byte 11.0 ns after the edge before their
  // sampling edge, and step the models with them
  task automatic drive_streams();
    bit resync;
    clear_scheduler();
    for (int s = 0; s < STREAMS; s++) begin
      state[s] = IDLE;
      period[s] = 0;
      done_position[s] = -1;
      tracked[s] = 1'b0;
    end
    for (int i = 0; i < index_count; i++) begin
      wait_until(longint'(i) * FE_PS + DRIVE_PS);
      fe_command = packet_byte[i] != '0 ? packet_byte[i] : 8'hA0;
      if (timeout_written[i] >= 0) begin
        written_timeout = timeout_written[i];
        $display("bench: skew_timeout %0d written in crossing %0d", written_timeout, i);
      end
      resync = 1'b0;
      for (int k = 0; k < resync_count; k++) begin
        if (i == resync_index[k]) begin
          fe_command = 8'hA1;
          $display("bench: resync byte in crossing %0d", i);
        end
        resync |= i == resync_index[k] + 1;
      end
      for (int s = 0; s < STREAMS; s++)
        fe_word[s] = planned_word(s, i);

      if (resync) begin
        clear_scheduler();
        skew_timeout = written_timeout;
      end
      for (int s = 0; s < STREAMS; s++)
        model_word(s, i, resync);
      sample_scheduler(i);
      slot(i);
      if (i % 128 == 127)
        $display("bench: crossing %0d of %0d", i + 1, index_count);
    end
  endtask

  initial begin
    foreach (fe_word[s])
      fe_word[s] = '0;
    void'($value$plusargs("test=%s", test_name));
    plan_run();
    if (index_count == 0) begin
      $display("bench: unknown or missing +test=NAME (%s)", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: test %s, %0d crossings, %0d resyncs", test_name, index_count, resync_count);

    // Frames whose word 0 comes after the last crossing are not compared
    compare_end_ps = longint'(index_count) * FE_PS;
    fork
      drive_streams();
    join_none

    // Release the resets a quarter core cycle after a clk_core edge
    wait_until(longint'(RESET_INDEX) * FE_PS + QUARTER_CORE_PS);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;

    wait_until(compare_end_ps + 30 * CORE_PS);
    while (expected_start_ps.size() > 0 && expected_start_ps[0] <= compare_end_ps) begin
      report_failure($sformatf("frame of crossing %0d never received", expected_index[0]));
      void'(expected_frames.pop_front());
      void'(expected_start_ps.pop_front());
      void'(expected_index.pop_front());
    end
    if (frames_matched == 0)
      report_failure("no frame matched");
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(real'(WATCHDOG_CYCLES * CORE_PS) / 1000.0);
    report_failure("watchdog expired");
    finish_run();
  end

  // Compare each frame with the next one due, in content and start time
  task automatic compare_frame(input logic [FRAME_BITS-1:0] received, input longint start_ps);
    logic [FRAME_BITS-1:0] expected;
    frames_received++;
    if (expected_frames.size() == 0) begin
      report_failure($sformatf("frame with no slot, word 0 at %0d ps, header %h", start_ps, received[FRAME_BITS-1 -: 16]));
      return;
    end
    expected = expected_frames.pop_front();
    if (start_ps != expected_start_ps[0])
      report_failure($sformatf("frame of crossing %0d: word 0 at %0d ps instead of %0d ps", expected_index[0], start_ps,
                               expected_start_ps[0]));
    if (received !== expected)
      report_failure($sformatf("frame of crossing %0d differs\n  expected header %h\n  received header %h\n  expected %h\n  received %h",
                               expected_index[0], expected[FRAME_BITS-1 -: 16], received[FRAME_BITS-1 -: 16], expected, received));
    else begin
      frames_matched++;
      if (received[FRAME_BITS - 14])
        frames_missing++;
      if (received[FRAME_BITS - 15])
        frames_flagged++;
    end
    void'(expected_start_ps.pop_front());
    void'(expected_index.pop_front());
  endtask

  // Collect the frames half a link cycle after each rising edge, from the
  // third edge after rst_link_n rises, and check every idle word
  logic [FRAME_BITS-1:0] collected = '0;
  int words_collected = 0;
  longint frame_start_ps = 0;
  int link_edges = 0;

  always @(posedge clk_link) begin
    link_edges = rst_link_n ? link_edges + 1 : 0;
  end

  always @(negedge clk_link) begin
    if (link_edges >= 3) begin
      if ($isunknown(link_word) || $isunknown(link_strobe))
        report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));
      if (link_strobe === 1'b1) begin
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
