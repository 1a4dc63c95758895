// Stream partition testbench, 256-entry alignment memory

// Stored-word damage requests from the bench to the SRAM models
package partition_damage_pkg;

  int request_count = 0;
  int applied_count = 0;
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

// Flip stored bits in one SRAM, found by its instance name
module partition_sram_damage;

  import partition_damage_pkg::*;

  string place = "";
  int handled = 0;

  initial place = $sformatf("%m");

  always @(request_count) begin
    if (request_count != handled) begin
      handled = request_count;
      if (contains(place, $sformatf("u_sram_%s_%s", target_stream == 0 ? "a" : "b", target_half == 0 ? "lo" : "hi"))) begin
        i_SRAM_2P_behavioral_bm_bist.mem_arr[target_address] = i_SRAM_2P_behavioral_bm_bist.mem_arr[target_address] ^ target_flip;
        applied_count++;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist partition_sram_damage u_damage ();

module stream_partition_256_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;
  import partition_damage_pkg::*;

  // Time base in picoseconds
  localparam longint CORE_PS = 8332;
  localparam longint FE_PS = 3 * CORE_PS;
  localparam longint QUARTER_CORE_PS = 2083;
  localparam longint DRIVE_PS = 11000;

  // A word driven after clk_fe edge i is sampled at edge i + 1 and counted
  // by the block count at edge i + 2. The burst of a block reaches the
  // partition 6 core cycles after the edge that samples its last crossing,
  // and its list is at the east edge 15 cycles later. Stored words are
  // damaged a core cycle before the burst, after the last write (cycle 3)
  // and before the first read (cycle 8).
  localparam int BURST_CYCLES = 6;
  localparam int LIST_CYCLES = 15;

  localparam int MAX_INDEX = 1600;
  localparam int MAX_RESYNCS = 4;
  localparam int LOST_RUN = 8;
  localparam int MAX_FAILURES = 10;
  localparam int MAX_STUBS = 48;
  localparam int WATCHDOG_CYCLES = 3 * MAX_INDEX + 200;

  // Stored hi word of the derivative
  localparam logic [31:0] HI_PARITY = 32'h0008_0000;
  localparam logic [31:0] HI_EPOCH = 32'h0004_0000;
  localparam logic [31:0] HI_TAG8 = 32'h0002_0000;
  localparam logic [31:0] HI_ERROR = 32'h0001_0000;

  localparam int IDLE = 0;
  localparam int SEEK = 1;
  localparam int LOCKED = 2;
  localparam int LOST = 3;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic [63:0] fe_word_a = '0;
  logic [63:0] fe_word_b = '0;
  logic cfg_resync = 1'b0;
  logic [7:0] cfg_window_a = 8'h78;
  logic [7:0] cfg_window_b = 8'h78;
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
  int lists_seen = 0;
  int done_checks = 0;
  int damage_requested = 0;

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
    $display("bench: %0d lists and %0d block counts checked, %0d stored words damaged, %0d failures",
             lists_seen, done_checks, applied_count, failures);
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

  // Plan of a run
  int index_count = 0;
  int resync_count = 0;
  int resync_index [MAX_RESYNCS];
  int resync_timeout [MAX_RESYNCS];
  int start_tag [2];
  int new_sequence [2][MAX_RESYNCS];
  bit bad [2][MAX_INDEX];
  bit tag_bit8 [2][MAX_INDEX];

  typedef struct {
    int stream;
    int period;
    int position;
    int half;
    logic [31:0] flip;
  } damage_t;

  damage_t damages [$];

  task automatic add_resync(input int index, input int delay_a, input int delay_b);
    resync_index[resync_count] = index;
    resync_timeout[resync_count] = -1;
    new_sequence[0][resync_count] = index - 1 + delay_a;
    new_sequence[1][resync_count] = index - 1 + delay_b;
    resync_count++;
  endtask

  task automatic add_bad(input int stream, input int first, input int count);
    for (int i = first; i < first + count; i++)
      bad[stream][i] = 1'b1;
  endtask

  // Give the last resync a skew timeout, which the scheduler model then
  // applies as the top's scheduler does
  task automatic add_timeout(input int crossings);
    resync_timeout[resync_count - 1] = crossings;
  endtask

  // Send good words whose tag differs from the planned one in bit 8 alone
  task automatic add_tag_bit8(input int stream, input int first, input int count);
    for (int i = first; i < first + count; i++)
      tag_bit8[stream][i] = 1'b1;
  endtask

  task automatic add_damage(input int stream, input int period, input int position, input int half, input logic [31:0] flip);
    damages.push_back('{stream, period, position, half, flip});
  endtask

  // Lay out the resyncs, skews, bad words and stored damage of each run. A
  // resync is given by the crossing in which cfg_resync is high, and each
  // stream sends its new tag 0 from the crossing before it up to 7 later.
  // Lock periods count from 1 at the first resync.
  task automatic plan_run();
    start_tag = '{300, 420};
    case (test_name)

      // Tags through 255, 256, 511 and 0 with both streams in step
      "wrap_skew0": begin
        index_count = 700;
        add_resync(4, 1, 1);
      end

      // Stream a seven crossings behind stream b, so that a sets the grid
      "wrap_skew7": begin
        index_count = 700;
        add_resync(4, 7, 0);
      end

      // A resync while the tags are in 0 to 255. The new tag 0 of stream a
      // is bad and so are tags 0 to 2 of stream b, so that the first tags
      // are 1 and 3.
      "resync_lower": begin
        index_count = 640;
        add_resync(4, 1, 2);
        add_resync(4 + 150, 0, 6);
        add_bad(0, 4 + 150 - 1, 1);
        add_bad(1, 4 + 150 + 5, 3);
      end

      // A resync while the tags are in 256 to 511, after tags 256 to 263
      // have been written at the addresses of block 0
      "resync_upper": begin
        index_count = 940;
        add_resync(4, 0, 3);
        add_resync(4 + 400, 2, 0);
        add_bad(0, 4 + 400 + 1, 2);
        add_resync(4 + 700, 7, 0);
        add_bad(1, 4 + 700 - 1, 5);
      end

      // Stream b lost across the tag 256 wrap, and after a resync stream a
      // lost across the tag 0 wrap, with runs of fewer bad words before
      "lost_wrap": begin
        index_count = 1560;
        add_resync(4, 0, 0);
        add_bad(1, 4 + 240, 7);
        add_bad(1, 4 - 1 + 252, LOST_RUN + 3);
        add_resync(4 + 300, 3, 0);
        add_bad(0, 4 + 300 + 2 + 505, LOST_RUN + 12);
        add_bad(1, 4 + 300 - 1 + 506, 4);
      end

      // Stored words damaged at addresses that two tags share, in blocks 32
      // and later, read with stream b one crossing behind stream a
      "stored_shared": begin
        index_count = 700;
        add_resync(4, 0, 1);
        add_bad(0, 4 - 1 + 8 * 33 + 2, 1);
        add_bad(1, 4 + 8 * 34 + 6, 1);

        // Age bits turned with the parity, which only the age check sees
        add_damage(0, 1, 8 * 32 + 0, 1, HI_TAG8 | HI_PARITY);
        add_damage(1, 1, 8 * 32 + 5, 1, HI_TAG8 | HI_PARITY);
        add_damage(0, 1, 8 * 33 + 3, 1, HI_EPOCH | HI_PARITY);
        add_damage(1, 1, 8 * 64 + 1, 1, HI_TAG8 | HI_PARITY);
        add_damage(0, 1, 8 * 65 + 7, 1, HI_EPOCH | HI_TAG8);
        add_damage(1, 1, 8 * 65 + 2, 1, HI_EPOCH | HI_PARITY);

        // Error words with a damaged age, and one that turns into an empty good word
        add_damage(0, 1, 8 * 33 + 2, 1, HI_TAG8 | HI_PARITY);
        add_damage(1, 1, 8 * 34 + 6, 1, HI_ERROR | HI_PARITY);

        // Single bits in the stubs and the age
        add_damage(0, 1, 8 * 35 + 4, 0, 32'h0000_0100);
        add_damage(1, 1, 8 * 36 + 6, 1, HI_TAG8);
        add_damage(0, 1, 8 * 66 + 1, 1, HI_EPOCH);
        add_damage(1, 1, 8 * 67 + 0, 1, 32'h0000_8000);

        // Every word of one block of stream a
        for (int crossing = 0; crossing < 8; crossing++)
          add_damage(0, 1, 8 * 37 + crossing, 1, HI_TAG8 | HI_PARITY);
      end

      // Stream b never locks and stream a is alone when the timeout of 250
      // crossings drops b, by then having written tags 256 to 263 over
      // block 0. The grid is set on block 32. After a resync the streams
      // change roles with a timeout of 255.
      "skew_timeout_long": begin
        index_count = 880;
        add_resync(4, 1, 1);
        add_timeout(250);
        add_bad(1, 0, 4 + 555);
        add_resync(4 + 556, 0, 0);
        add_timeout(255);
        add_bad(0, 4 + 555, 880 - 559);
      end

      // Tags with bit 8 turned while locked: single words, seven in a row
      // across tag 256 and eight in a row, which lose stream b. After a
      // resync both streams send new tags 256 and up before their first
      // tag in block 0, stream a until it jumps to tag 3 and stream b past
      // the crossing from which any tag of block 0 would be taken.
      "errors_tag_bit8": begin
        index_count = 700;
        add_resync(4, 1, 3);
        add_tag_bit8(0, 4 + 3, 1);
        add_tag_bit8(0, 4 + 100, 1);
        add_tag_bit8(0, 4 + 253, 7);
        add_tag_bit8(1, 4 + 2 + 200, 1);
        add_tag_bit8(1, 4 + 2 + 260, 1);
        add_tag_bit8(1, 4 + 2 + 300, LOST_RUN);
        add_resync(4 + 380, 1, 2);
        add_tag_bit8(0, 4 + 380, 3);
        add_tag_bit8(1, 4 + 381, 7);
      end

      default: index_count = 0;
    endcase
  endtask

  // One stub per word, placed by the crossing, with a strip and z that tell
  // every word of the run apart
  function automatic logic [47:0] planned_stubs(input int stream, input int index);
    logic [2:0][15:0] stubs;
    int bend;
    stubs = '0;
    bend = (5 * index + 3 * stream) % 15 - 7;
    stubs[(index + stream) % 3] = {1'b1, 3'(index >> 8), 4'(bend), 8'(index) ^ (stream == 0 ? 8'h00 : 8'hA5)};
    return stubs;
  endfunction

  function automatic logic [63:0] make_word(input int tag, input logic [47:0] stubs, input bit spoil);
    logic [63:0] word;
    word = {1'b0, 6'd0, 9'(tag), stubs};
    word[63] = ^word[62:0] ^ spoil;
    return word;
  endfunction

  // Tag of a stream's word: the old sequence until its new tag 0, which
  // follows each resync
  function automatic int planned_tag(input int stream, input int index);
    int tag;
    tag = (start_tag[stream] + index) % 512;
    for (int k = 0; k < resync_count; k++)
      if (index >= new_sequence[stream][k])
        tag = (index - new_sequence[stream][k]) % 512;
    return tag;
  endfunction

  function automatic logic [63:0] planned_word(input int stream, input int index);
    return make_word(planned_tag(stream, index) ^ (tag_bit8[stream][index] ? 256 : 0), planned_stubs(stream, index), bad[stream][index]);
  endfunction

  // Receiver model, one step per word as the specification's Receiving and
  // storing describes it
  typedef struct {
    int period;
    int position;
    bit error;
    logic [47:0] stubs;
  } stored_t;

  int state [2] = '{IDLE, IDLE};
  int period [2] = '{0, 0};
  int position [2];
  int first_tag [2];
  int bad_run [2];
  int done_position [2] = '{-1, -1};
  int seek_start [2];
  bit tracked [2] = '{1'b0, 1'b0};
  int tracked_tag [2];
  int tracked_index [2];
  stored_t memory [2][512];
  bit done_valid_after [2][MAX_INDEX];
  logic [6:0] done_block_after [2][MAX_INDEX];
  bit completed_at [2][MAX_INDEX];

  task automatic store(input int stream, input int index, input logic [47:0] stubs, input bit error);
    memory[stream][position[stream] % 512] = '{period[stream], position[stream], error, stubs};
    if (position[stream] % 8 == 7) begin
      done_position[stream] = position[stream] / 8;
      completed_at[stream][index] = 1'b1;
    end
    position[stream]++;
  endtask

  task automatic model_word(input int stream, input int index, input bit resync);
    logic [63:0] word;
    bit good;
    int tag;
    bit late;
    word = planned_word(stream, index);
    good = !(^word) && word[62:57] == 6'd0;
    tag = int'(word[56:48]);

    if (resync) begin
      state[stream] = SEEK;
      seek_start[stream] = index;
      done_position[stream] = -1;
    end

    // Seek, lock, store or give up
    case (state[stream])
      SEEK: begin
        late = index >= seek_start[stream] + 7;
        if (good && tag < 8 && (!tracked[stream] || late || tag != (tracked_tag[stream] + index - tracked_index[stream]) % 512)) begin
          state[stream] = LOCKED;
          period[stream]++;
          position[stream] = tag;
          first_tag[stream] = tag;
          bad_run[stream] = 0;
          store(stream, index, word[47:0], 1'b0);
        end
      end
      LOCKED: begin
        if (good && tag == position[stream] % 512) begin
          bad_run[stream] = 0;
          store(stream, index, word[47:0], 1'b0);
        end else begin
          bad_run[stream]++;
          if (bad_run[stream] == LOST_RUN)
            state[stream] = LOST;
          else
            store(stream, index, '0, 1'b1);
        end
      end
      default: ;
    endcase

    if (good) begin
      tracked[stream] = 1'b1;
      tracked_tag[stream] = tag;
      tracked_index[stream] = index;
    end
    done_valid_after[stream][index] = state[stream] == LOCKED && done_position[stream] >= 0;
    done_block_after[stream][index] = 7'(done_position[stream]);
  endtask

  // Stored word of the derivative, its damage and the reader's judgement
  function automatic bit damaged_word(input int stream, input int position, output logic [31:0] lo, output logic [31:0] hi);
    stored_t entry;
    bit damaged;
    entry = memory[stream][position % 512];
    lo = entry.error ? '0 : entry.stubs[31:0];
    hi = {12'd0, 1'b0, 1'(position >> 9), 1'(position >> 8), entry.error, entry.error ? 16'd0 : entry.stubs[47:32]};
    hi[19] = ^{hi[18:0], lo};
    damaged = 1'b0;
    foreach (damages[i])
      if (damages[i].stream == stream && damages[i].period == entry.period && damages[i].position == position) begin
        if (damages[i].half == 0)
          lo ^= damages[i].flip;
        else
          hi ^= damages[i].flip;
        damaged = 1'b1;
      end
    return damaged;
  endfunction

  // Expected list of a burst
  typedef struct {
    logic [LIST_DEPTH*ENTRY_BITS-1:0] entries;
    logic [4:0] count;
    logic overflow;
    logic error;
    logic check;
  } list_t;

  function automatic logic [3:0] window_bound(input int stream, input bit upper);
    logic [7:0] window;
    window = stream == 0 ? cfg_window_a : cfg_window_b;
    return upper ? window[7:4] : window[3:0];
  endfunction

  function automatic list_t expected_list(input logic [6:0] block, input logic [1:0] mask);
    list_t result;
    logic [9:0] keys [MAX_STUBS];
    logic [ENTRY_BITS-1:0] entries [MAX_STUBS];
    logic [31:0] lo;
    logic [31:0] hi;
    logic [2:0][15:0] stubs;
    logic [3:0] bend;
    logic [3:0] magnitude;
    int found;
    int unwrapped;
    int position;

    result.entries = '0;
    result.error = 1'b0;
    result.check = 1'b0;
    found = 0;

    // Read and judge every crossing of the streams in the mask
    for (int stream = 0; stream < 2; stream++) begin
      if (!mask[stream])
        continue;
      unwrapped = done_position[stream] - ((done_position[stream] - int'(block)) % 128);
      for (int crossing = 0; crossing < 8; crossing++) begin
        position = 8 * unwrapped + crossing;
        if (unwrapped == 0 && crossing < first_tag[stream]) begin
          result.error = 1'b1;
          continue;
        end
        void'(damaged_word(stream, position, lo, hi));
        if (memory[stream][position % 512].position != position || memory[stream][position % 512].period != period[stream]) begin
          $display("bench: model reads stream %0d position %0d before it was written", stream, position);
          failures++;
        end
        if ((^{hi[19:0], lo}) || hi[18] != block[6] || hi[17] != block[5]) begin
          result.check = 1'b1;
          continue;
        end
        if (hi[16]) begin
          result.error = 1'b1;
          continue;
        end

        // Window the stubs and keep their rank keys
        stubs = {hi[15:0], lo};
        for (int slot = 0; slot < 3; slot++) begin
          bend = stubs[slot][11:8];
          if (!stubs[slot][15] || $signed(bend) < $signed(window_bound(stream, 0)) || $signed(bend) > $signed(window_bound(stream, 1)))
            continue;
          magnitude = bend[3] ? 4'(-bend) : bend;
          keys[found] = {magnitude, 3'(crossing), 1'(stream), 2'(slot)};
          entries[found] = {3'(crossing), 1'(stream), stubs[slot][7:0], bend, stubs[slot][14:12]};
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

  // Scheduler model: the grid is set at the first completion after which
  // every candidate reports one block, and a burst follows every 8 crossings
  // with the candidates whose last block is that block or the next. A skew
  // timeout drops the candidates without a block, as in the top.
  typedef struct {
    longint core_edge;
    logic [6:0] block;
    logic [1:0] mask;
    bit clear;
  } command_t;

  command_t commands [$];
  bit grid_set = 1'b0;
  int grid_index = 0;
  logic [6:0] grid_block = '0;
  longint clear_edge = -1;
  bit candidate [2] = '{1'b1, 1'b1};
  int first_completion = -1;
  int skew_timeout = -1;
  bit dropped = 1'b0;

  // Bursts whose lists are due, in order
  list_t due_list [$];
  longint due_cycle [$];
  string due_name [$];

  function automatic longint next_clear_edge(input int index);
    for (int k = 0; k < resync_count; k++)
      if (resync_index[k] > index)
        return 3 * longint'(resync_index[k] + 1);
    return -1;
  endfunction

  task automatic schedule(input int index);
    logic [6:0] block;
    logic [1:0] mask;
    longint core_edge;
    bit completion;
    bit same;
    bit found;
    if (!grid_set) begin
      completion = 1'b0;
      same = 1'b1;
      found = 1'b0;
      for (int stream = 0; stream < 2; stream++) begin
        if (!candidate[stream])
          continue;
        completion |= completed_at[stream][index];
        if (!done_valid_after[stream][index] || (found && done_block_after[stream][index] != block))
          same = 1'b0;
        block = done_block_after[stream][index];
        found = 1'b1;
      end
      if (completion && first_completion < 0)
        first_completion = index;
      if (completion && same && found) begin
        grid_set = 1'b1;
        grid_index = index;
        grid_block = block;
        $display("bench: grid set by crossing %0d at block %0d, streams %b%b", index, grid_block, candidate[1], candidate[0]);
      end else begin
        // Drop the candidates without a block once the timeout has run out
        if (skew_timeout >= 0 && first_completion >= 0 && !dropped && index >= first_completion + skew_timeout) begin
          dropped = 1'b1;
          for (int stream = 0; stream < 2; stream++)
            if (candidate[stream] && !done_valid_after[stream][index]) begin
              candidate[stream] = 1'b0;
              $display("bench: stream %0d timed out at crossing %0d, %0d after the first completion", stream, index,
                       index - first_completion);
            end
        end
        return;
      end
    end
    if ((index - grid_index) % 8 != 0)
      return;

    // Leave out a burst that a resync would cut
    block = 7'(int'(grid_block) + (index - grid_index) / 8);
    core_edge = 3 * longint'(index + 1) + BURST_CYCLES;
    clear_edge = next_clear_edge(index);
    if (clear_edge >= 0 && core_edge + LIST_CYCLES + 2 >= clear_edge)
      return;
    for (int stream = 0; stream < 2; stream++)
      mask[stream] = candidate[stream] && done_valid_after[stream][index]
        && (done_block_after[stream][index] == block || done_block_after[stream][index] == 7'(block + 7'd1));
    commands.push_back('{core_edge, block, mask, 1'b0});
  endtask

  // Step the model a crossing ahead of the design and queue the commands
  task automatic drive_streams();
    int next_resync;
    next_resync = 0;
    for (int i = 0; i < index_count; i++) begin
      bit resync_next;
      wait_until(longint'(i) * FE_PS + DRIVE_PS);
      fe_word_a = planned_word(0, i);
      fe_word_b = planned_word(1, i);

      // The resync applies to the word that is checked while cfg_resync is
      // sampled, the one driven a crossing before it
      resync_next = next_resync < resync_count && i + 1 == resync_index[next_resync];
      for (int stream = 0; stream < 2; stream++)
        model_word(stream, i, resync_next);

      // Raise cfg_resync for one crossing and clear the bursts with it
      if (next_resync < resync_count && i == resync_index[next_resync]) begin
        cfg_resync = 1'b1;
        commands.push_back('{3 * longint'(i + 1), '0, '0, 1'b1});
        $display("bench: resync in crossing %0d", i);
        grid_set = 1'b0;
        candidate = '{1'b1, 1'b1};
        first_completion = -1;
        skew_timeout = resync_timeout[next_resync];
        dropped = 1'b0;
        next_resync++;
      end else
        cfg_resync = 1'b0;
      schedule(i);
      if (i % 128 == 127)
        $display("bench: crossing %0d of %0d", i + 1, index_count);
    end
  endtask

  // Apply each command a quarter core cycle before the edge that samples it
  task automatic drive_commands();
    command_t command;
    list_t expected;
    int unwrapped;
    forever begin
      wait (commands.size() > 0);
      command = commands.pop_front();
      wait_until((command.core_edge - 1) * CORE_PS + QUARTER_CORE_PS);
      if (command.clear) begin
        burst_clear = 1'b1;
        #(real'(CORE_PS) / 1000.0);
        burst_clear = 1'b0;
        continue;
      end

      // Damage the block's stored words between its last write and its first read
      for (int stream = 0; stream < 2; stream++) begin
        if (!command.mask[stream])
          continue;
        unwrapped = done_position[stream] - ((done_position[stream] - int'(command.block)) % 128);
        foreach (damages[i])
          if (damages[i].stream == stream && damages[i].period == period[stream] && damages[i].position / 8 == unwrapped)
            damage(stream, damages[i].position, damages[i].half, damages[i].flip);
      end

      expected = expected_list(command.block, command.mask);
      due_list.push_back(expected);
      due_cycle.push_back(command.core_edge + LIST_CYCLES + 1);
      due_name.push_back($sformatf("block %0d mask %b", command.block, command.mask));
      burst_start = 1'b1;
      burst_block = command.block;
      burst_mask = command.mask;
      #(real'(CORE_PS) / 1000.0);
      burst_start = 1'b0;
      burst_block = '0;
      burst_mask = '0;
    end
  endtask

  task automatic damage(input int stream, input int position, input int half, input logic [31:0] flip);
    target_stream = stream;
    target_half = half;
    target_address = position % 256;
    target_flip = flip;
    damage_requested++;
    request_count++;
    #0.001;
    if (applied_count != damage_requested)
      report_failure($sformatf("damage of stream %0d position %0d reached %0d SRAMs", stream, position, applied_count - damage_requested + 1));
    else
      $display("bench: stream %0d tag %0d at address %0d, %s flipped by %h", stream, position % 512, position % 256,
               half == 0 ? "lo" : "hi", flip);
  endtask

  // Check the list outputs in every core cycle. They hold from one
  // list_valid to the next.
  list_t held = '{entries: '0, count: '0, overflow: 1'b0, error: 1'b0, check: 1'b0};

  always @(posedge clk_core) begin
    list_t expected;
    cycle++;
    if (rst_core_n) begin
      if (list_valid) begin
        lists_seen++;
        if (due_list.size() == 0) begin
          report_failure($sformatf("list_valid with no list due, count %0d", list_count));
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
        report_failure("list outputs changed without list_valid");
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

  // Check the block counts half a crossing after each clk_fe edge against
  // the model's state after the word sampled two edges before
  always @(negedge clk_fe) begin
    int fe_edge;
    int index;
    bit valid [2];
    logic [6:0] block [2];
    fe_edge = int'(now_ps() / FE_PS);
    index = fe_edge - 2;
    if (rst_fe_n && index >= 0 && index < index_count) begin
      done_checks++;
      valid[0] = done_valid_a;
      valid[1] = done_valid_b;
      block[0] = done_block_a;
      block[1] = done_block_b;
      for (int stream = 0; stream < 2; stream++)
        if (valid[stream] !== done_valid_after[stream][index]
            || (done_valid_after[stream][index] && block[stream] !== done_block_after[stream][index]))
          report_failure($sformatf("stream %0d after crossing %0d: done_valid %b block %0d, expected %b block %0d",
                                   stream, index, valid[stream], block[stream],
                                   done_valid_after[stream][index], done_block_after[stream][index]));
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    plan_run();
    if (index_count == 0) begin
      $display("bench: unknown or missing +test=NAME (%s)", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: test %s, %0d crossings, %0d resyncs, %0d stored faults", test_name, index_count, resync_count, damages.size());
    fe_word_a = planned_word(0, 0);
    fe_word_b = planned_word(1, 0);

    // Leave reset a quarter core cycle after an edge
    wait_until(FE_PS + QUARTER_CORE_PS);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;

    fork
      drive_streams();
      drive_commands();
    join_none
    wait_until(longint'(index_count + 2) * FE_PS + 2 * LIST_CYCLES * CORE_PS);
    if (due_list.size() != 0)
      report_failure($sformatf("%0d lists never arrived", due_list.size()));
    if (applied_count != damages.size())
      report_failure($sformatf("%0d of %0d stored faults applied", applied_count, damages.size()));
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(real'(WATCHDOG_CYCLES * CORE_PS) / 1000.0);
    report_failure("watchdog expired");
    finish_run();
  end

endmodule
