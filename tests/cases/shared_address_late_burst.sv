// Block 0 burst after block 32 has replaced it
module shared_address_late_burst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import concentrator_pkg::*;

  localparam longint CORE_PS = 8332;
  localparam longint FE_PS = 3 * CORE_PS;
  localparam longint QUARTER_CORE_PS = 2083;
  localparam longint DRIVE_PS = 11000;
  localparam int RESYNC_INDEX = 4;
  localparam int BURST_CYCLES = 6;
  localparam int LIST_CYCLES = 15;
  localparam int LAST_INDEX = RESYNC_INDEX + 280;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic [63:0] fe_word_a = '0;
  logic [63:0] fe_word_b = '0;
  logic cfg_resync = 1'b0;
  logic burst_start = 1'b0;
  logic [6:0] burst_block = '0;
  logic [1:0] burst_mask = '0;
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
  logic [PARTITION_CHAINS-1:0] scan_out;

  stream_partition dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .fe_word_a(fe_word_a),
    .fe_word_b(fe_word_b),
    .cfg_resync(cfg_resync),
    .cfg_window_a(8'h78),
    .cfg_window_b(8'h78),
    .burst_start(burst_start),
    .burst_block(burst_block),
    .burst_mask(burst_mask),
    .burst_clear(1'b0),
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
    .scan_en(1'b0),
    .scan_in('0),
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

  // Good word with one passing stub, bend 0
  function automatic logic [63:0] good_word(input int tag);
    logic [63:0] word;
    word = {1'b0, 6'd0, 9'(tag), 32'd0, 1'b1, 3'd0, 4'd0, 8'(tag)};
    word[63] = ^word[62:0];
    return word;
  endfunction

  string burst = "";
  int block_done_index;
  int failures = 0;

  initial begin
    if (!$value$plusargs("burst=%s", burst) || (burst != "late" && burst != "timely")) begin
      $display("shared_address_late_burst: missing +burst=late or +burst=timely");
      $display("BENCH FAIL");
      $finish;
    end

    // Keep stream b on bad parity, so that it never locks
    fe_word_b = 64'h8000_0000_0000_0000;
    fe_word_a = 64'h8000_0000_0000_0000;
    wait_until(FE_PS + QUARTER_CORE_PS);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;

    // Resync, then count stream a's tags from 0 past 263
    fork
      for (int i = 0; i <= LAST_INDEX; i++) begin
        wait_until(longint'(i) * FE_PS + DRIVE_PS);
        cfg_resync = i == RESYNC_INDEX;
        if (i >= RESYNC_INDEX)
          fe_word_a = good_word(i - RESYNC_INDEX);
      end
    join_none
    block_done_index = burst == "timely" ? RESYNC_INDEX + 7 : RESYNC_INDEX + 263;
    $display("shared_address_late_burst: resync in crossing %0d, stream a from tag 0, burst of block 0 after tag %0d",
             RESYNC_INDEX, block_done_index - RESYNC_INDEX);

    // Issue the burst of block 0 for stream a alone
    wait_until((3 * longint'(block_done_index + 1) + BURST_CYCLES - 1) * CORE_PS + QUARTER_CORE_PS);
    $display("shared_address_late_burst: done_valid_a %b done_block_a %0d, burst of block 0 with mask 01",
             done_valid_a, done_block_a);
    burst_start = 1'b1;
    burst_block = 7'd0;
    burst_mask = 2'b01;
    #(real'(CORE_PS) / 1000.0);
    burst_start = 1'b0;
    burst_mask = '0;

    // Wait for the list
    repeat (LIST_CYCLES + 4) begin
      @(posedge clk_core);
      if (list_valid)
        break;
    end
    if (!list_valid) begin
      $display("shared_address_late_burst: no list_valid after the burst");
      failures++;
    end else begin
      $display("shared_address_late_burst: list count %0d error %b check %b", list_count, list_error, list_check);
      if (burst == "timely" && (list_count != 5'd8 || list_error || list_check))
        failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(real'(3 * (LAST_INDEX + 20) * CORE_PS) / 1000.0);
    $display("shared_address_late_burst: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
