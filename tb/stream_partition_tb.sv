// Stream partition testbench
module stream_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;

  // Time base in picoseconds
  localparam longint CORE_PS = 8332;
  localparam longint FE_PS = 3 * CORE_PS;
  localparam longint QUARTER_CORE_PS = 2083;
  localparam longint DRIVE_PS = 11000;

  // Core cycles from burst_start at the partition to list_valid at its east
  // edge: the command is at the partitions at cycle 6 and the list at cycle 21
  localparam int LIST_CYCLES = 15;

  localparam int RESYNC_CROSSING = 4;
  localparam int FIRST_CROSSING = RESYNC_CROSSING + 1;
  localparam int BLOCKS_WRITTEN = 6;
  localparam int ERROR_TAG = 11;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int MAX_FAILURES = 10;
  localparam int MAX_STUBS = 48;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic [63:0] fe_word_a = '0;
  logic [63:0] fe_word_b = '0;
  logic cfg_resync = 1'b0;

  // Pass bends -8 to 6 on stream a and -7 to 7 on stream b
  logic [7:0] cfg_window_a = 8'h68;
  logic [7:0] cfg_window_b = 8'h79;
  logic burst_start = 1'b0;
  logic [6:0] burst_block = '0;
  logic [1:0] burst_mask = '0;
  logic burst_clear = 1'b0;
  logic done_valid_a;
  logic [6:0] done_block_a;
  logic done_valid_b;
  logic [6:0] done_block_b;
  logic list_valid;
  logic [LIST_DEPTH*ENTRY_BITS-1:0] list_entries;
  logic [4:0] list_count;
  logic list_overflow;
  logic list_error;
  logic list_check;
  logic scan_en = 1'b0;
  logic [PARTITION_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_CHAINS-1:0] scan_out;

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

  // Results
  string test_name = "";
  int failures = 0;
  bit finished = 1'b0;
  longint cycle = 0;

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
    $display("bench: %0d failures", failures);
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
    $display("bench: cycle %0d: %s", cycle, text);
    if (failures >= MAX_FAILURES) begin
      $display("bench: stopping after %0d failures", failures);
      finish_run();
    end
  endtask

  // Stubs sent with each tag, the same for every test
  function automatic logic [15:0] make_stub(input int strip, input int bend, input int z);
    return {1'b1, 3'(z), 4'(bend), 8'(strip)};
  endfunction

  function automatic logic [2:0][15:0] planned_stubs(input int stream, input int tag);
    logic [2:0][15:0] stubs;
    int block;
    int crossing;
    stubs = '0;
    block = tag / 8;
    crossing = tag % 8;
    case (block)

      // Mixed bends over both streams
      0, 1: begin
        for (int position = 0; position < 3; position++)
          if ((tag + position + stream) % 3 != 0)
            stubs[position] = make_stub(40 * stream + 5 * tag + position, (tag * 5 + position * 3 + stream * 7) % 16 - 8,
                                        (tag + position) % 8);
      end

      // Fifteen stubs of bend 3 in crossings 0 to 6 and six better ones in crossing 7
      2: begin
        if (crossing == 7) begin
          for (int position = 0; position < 3; position++)
            stubs[position] = make_stub(100 + 3 * stream + position, position - stream, 2 * position + stream);
        end else begin
          stubs[0] = make_stub(60 + 8 * stream + crossing, stream == 0 ? 3 : -3, crossing);
          if (stream == 0 && crossing == 0)
            stubs[2] = make_stub(77, 3, 7);
        end
      end

      // Nothing passes: an empty block and a block outside the windows
      3: stubs = '0;
      4: begin
        for (int position = 0; position < 3; position++)
          stubs[position] = make_stub(tag + position, stream == 0 ? 7 : -8, position);
      end

      // One stub in every crossing of each stream
      default: begin
        stubs[crossing % 3] = make_stub(200 + 10 * stream + crossing, (crossing + stream) % 5 - 2, crossing);
      end
    endcase
    return stubs;
  endfunction

  function automatic logic [63:0] make_word(input int tag, input logic [2:0][15:0] stubs);
    logic [63:0] word;
    word = {1'b0, 6'd0, 9'(tag), stubs[2], stubs[1], stubs[0]};
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Drive the words 11.0 ns after the clk_fe edge before their sampling edge.
  // Words before the resync continue an old sequence outside block 0, and the
  // new tag 0 follows in the crossing after it.
  initial begin
    for (int n = 0; n < 8 * BLOCKS_WRITTEN + 64; n++) begin
      int tag;
      logic [63:0] word_b;
      wait_until(longint'(n) * FE_PS + DRIVE_PS);
      if (n < FIRST_CROSSING) begin
        fe_word_a <= make_word(300 + n, '0);
        fe_word_b <= make_word(420 + n, '0);
      end else begin
        tag = n - FIRST_CROSSING;
        word_b = make_word(tag, planned_stubs(1, tag));

        // Spoil one word of stream b, which is then stored as an error word
        if (tag == ERROR_TAG)
          word_b[63] = ~word_b[63];
        fe_word_a <= make_word(tag, planned_stubs(0, tag));
        fe_word_b <= word_b;
      end
    end
  end

  // Expected list of a burst
  typedef struct {
    logic [LIST_DEPTH*ENTRY_BITS-1:0] entries;
    logic [4:0] count;
    logic overflow;
    logic error;
    logic check;
  } list_t;

  function automatic list_t expected_list(input logic [6:0] block, input logic [1:0] mask);
    list_t result;
    logic [9:0] keys [MAX_STUBS];
    logic [ENTRY_BITS-1:0] entries [MAX_STUBS];
    int found;
    logic [2:0][15:0] stubs;
    logic [3:0] bend;
    logic [3:0] magnitude;
    int tag;
    result.entries = '0;
    result.error = 1'b0;
    result.check = 1'b0;
    found = 0;

    // Read, check and window every stream in the mask. Every word was written
    // in epoch 0, and block 0 starts at tag 0, so no crossing comes before the
    // first tag.
    for (int stream = 0; stream < 2; stream++) begin
      if (!mask[stream])
        continue;
      for (int crossing = 0; crossing < 8; crossing++) begin
        tag = 8 * int'(block[5:0]) + crossing;
        if (block[6]) begin
          result.check = 1'b1;
          continue;
        end
        if (stream == 1 && tag == ERROR_TAG) begin
          result.error = 1'b1;
          continue;
        end
        stubs = planned_stubs(stream, tag);
        for (int position = 0; position < 3; position++) begin
          bend = stubs[position][11:8];
          if (!stubs[position][15] || $signed(bend) < $signed(cfg_window(stream, 0)) || $signed(bend) > $signed(cfg_window(stream, 1)))
            continue;
          magnitude = bend[3] ? 4'(-bend) : bend;
          keys[found] = {magnitude, 3'(crossing), 1'(stream), 2'(position)};
          entries[found] = {3'(crossing), 1'(stream), stubs[position][7:0], bend, stubs[position][14:12]};
          found++;
        end
      end
    end

    // Rank by absolute bend, crossing, stream and position
    for (int i = 1; i < found; i++)
      for (int j = i; j > 0 && keys[j] < keys[j - 1]; j--) begin
        {keys[j], keys[j - 1]} = {keys[j - 1], keys[j]};
        {entries[j], entries[j - 1]} = {entries[j - 1], entries[j]};
      end

    result.count = 5'(found > LIST_DEPTH ? LIST_DEPTH : found);
    result.overflow = found > LIST_DEPTH;
    for (int i = 0; i < found && i < LIST_DEPTH; i++)
      result.entries[ENTRY_BITS*i +: ENTRY_BITS] = entries[i];
    return result;
  endfunction

  function automatic logic [3:0] cfg_window(input int stream, input bit upper);
    logic [7:0] window;
    window = stream == 0 ? cfg_window_a : cfg_window_b;
    return upper ? window[7:4] : window[3:0];
  endfunction

  // Bursts whose lists are due, in order
  list_t due_list [$];
  longint due_cycle [$];
  string due_name [$];
  int lists_seen = 0;

  // Count core cycles and check the list outputs in every cycle. The outputs
  // hold from one list_valid to the next, and from the reset until the first.
  list_t held;
  bit held_known = 1'b0;

  always @(posedge clk_core) begin
    list_t expected;
    cycle++;
    if (!rst_core_n) begin
      held = '{entries: '0, count: '0, overflow: 1'b0, error: 1'b0, check: 1'b0};
      held_known = 1'b1;
    end else if (held_known) begin
      if (list_valid) begin
        lists_seen++;
        if (due_list.size() == 0) begin
          report_failure($sformatf("list_valid with no list due, count %0d overflow %b", list_count, list_overflow));
        end else begin
          expected = due_list.pop_front();
          if (cycle != due_cycle[0])
            report_failure($sformatf("%s: list_valid in cycle %0d instead of %0d", due_name[0], cycle, due_cycle[0]));
          if (list_entries !== expected.entries || list_count !== expected.count || list_overflow !== expected.overflow
              || list_error !== expected.error || list_check !== expected.check)
            report_failure($sformatf("%s: list count %0d overflow %b error %b check %b, expected %0d %b %b %b\n  entries  %h\n  expected %h",
                                     due_name[0], list_count, list_overflow, list_error, list_check,
                                     expected.count, expected.overflow, expected.error, expected.check,
                                     list_entries, expected.entries));
          void'(due_cycle.pop_front());
          void'(due_name.pop_front());
        end
        held = '{entries: list_entries, count: list_count, overflow: list_overflow, error: list_error, check: list_check};
      end else if (list_entries !== held.entries || list_count !== held.count || list_overflow !== held.overflow
                   || list_error !== held.error || list_check !== held.check) begin
        report_failure($sformatf("list outputs changed without list_valid: count %0d overflow %b error %b check %b",
                                 list_count, list_overflow, list_error, list_check));
        held = '{entries: list_entries, count: list_count, overflow: list_overflow, error: list_error, check: list_check};
      end
      if (due_cycle.size() > 0 && cycle > due_cycle[0]) begin
        report_failure($sformatf("%s: no list_valid by cycle %0d", due_name[0], due_cycle[0]));
        void'(due_list.pop_front());
        void'(due_cycle.pop_front());
        void'(due_name.pop_front());
      end
    end
  end

  // Drive the burst ports a quarter core cycle after an edge
  task automatic next_cycle();
    @(posedge clk_core);
    #2.083;
  endtask

  // Issue one burst. A clear at an offset of 0 comes with burst_start, and
  // one at LIST_CYCLES or later finds the list already published.
  task automatic burst(input string name, input logic [6:0] block, input logic [1:0] mask, input int clear_offset = -1);
    list_t expected;
    next_cycle();
    burst_start = 1'b1;
    burst_block = block;
    burst_mask = mask;
    burst_clear = clear_offset == 0;
    // The monitor sees list_valid at the edge after the one that raises it
    if (clear_offset < 0 || clear_offset >= LIST_CYCLES) begin
      expected = expected_list(block, mask);
      due_list.push_back(expected);
      due_cycle.push_back(cycle + LIST_CYCLES + 1);
      due_name.push_back(name);
    end
    next_cycle();
    burst_start = 1'b0;
    burst_block = '0;
    burst_mask = '0;
    burst_clear = 1'b0;
    for (int offset = 1; offset < LIST_CYCLES + 8; offset++) begin
      if (offset == clear_offset)
        burst_clear = 1'b1;
      next_cycle();
      burst_clear = 1'b0;
    end
    repeat (4) next_cycle();
  endtask

  // Wait until both streams report a block
  task automatic wait_for_block(input int block);
    while (!(done_valid_a && done_valid_b && done_block_a == 7'(block) && done_block_b == 7'(block)))
      next_cycle();
  endtask

  // Leave reset, resync and wait for the blocks to be written
  task automatic start_streams();
    wait_until(2 * FE_PS + QUARTER_CORE_PS);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    wait_until(longint'(RESYNC_CROSSING) * FE_PS + QUARTER_CORE_PS);
    cfg_resync = 1'b1;
    wait_until(longint'(RESYNC_CROSSING + 1) * FE_PS + QUARTER_CORE_PS);
    cfg_resync = 1'b0;
    wait_for_block(BLOCKS_WRITTEN - 1);
    $display("bench: %0d blocks written at cycle %0d", BLOCKS_WRITTEN, cycle);
  endtask

  // Blocks as written, then the same blocks read in the wrong epoch
  task automatic run_stored_checks();
    for (int block = 0; block < BLOCKS_WRITTEN; block++)
      for (int mask = 1; mask < 4; mask++) begin
        burst($sformatf("block %0d mask %b", block, 2'(mask)), 7'(block), 2'(mask));
        burst($sformatf("block %0d of epoch 1, mask %b", block, 2'(mask)), 7'(64 + block), 2'(mask));
      end
    burst("block 1 without its streams", 7'd1, 2'b00);
  endtask

  // An overflow that only the last crossing causes, around blocks that empty the list
  task automatic run_overflow();
    for (int round = 0; round < 3; round++) begin
      burst("overflow at crossing 7", 7'd2, 2'b11);
      burst("empty block", 7'd3, 2'b11);
      burst("overflow at crossing 7, then the same block", 7'd2, 2'b11);
      burst("overflow at crossing 7 again", 7'd2, 2'b11);
      burst("stream a alone", 7'd2, 2'b01);
      burst("outside the windows", 7'd4, 2'b11);
    end
  endtask

  // A clear in every core cycle of a burst, each after a normal burst
  task automatic run_clear_sweep();
    for (int offset = 0; offset < LIST_CYCLES + 4; offset++) begin
      burst("burst before the clear", 7'd2, 2'b11);
      burst($sformatf("clear %0d cycles after burst_start", offset), 7'd5, 2'b11, offset);
      burst($sformatf("clear %0d cycles after burst_start, on block 1", offset), 7'd1, 2'b11, offset);
    end
    burst("burst after the sweep", 7'd0, 2'b11);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("bench: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: test %s", test_name);
    start_streams();
    case (test_name)
      "stored_checks": run_stored_checks();
      "overflow": run_overflow();
      "clear_sweep": run_clear_sweep();
      default: report_failure({"unknown test ", test_name});
    endcase
    repeat (LIST_CYCLES + 4) next_cycle();
    if (due_list.size() != 0)
      report_failure($sformatf("%0d lists never arrived", due_list.size()));
    $display("bench: %0d lists checked", lists_seen);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(real'(WATCHDOG_CYCLES * CORE_PS) / 1000.0);
    report_failure("watchdog expired");
    finish_run();
  end

endmodule
