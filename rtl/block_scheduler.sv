// Block scheduler
module block_scheduler
  import concentrator_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Resync pulse and working configuration, clk_fe
  input  logic                      cfg_resync,
  input  logic [STREAMS-1:0]        stream_enable,
  input  logic [7:0]                skew_timeout,

  // Block counts from the receivers, clk_fe
  input  logic [STREAMS-1:0]        done_valid,
  input  logic [7*STREAMS-1:0]      done_block,

  // Repeated burst commands, one set per partition
  output logic [PARTITIONS-1:0]     burst_start,
  output logic [7*PARTITIONS-1:0]   burst_block,
  output logic [STREAMS-1:0]        burst_mask,
  output logic [PARTITIONS-1:0]     burst_clear,

  // Clear for the top's own stages, in step with burst_clear
  output logic                      clear,

  // Block number and missing flag of the last burst, held until the next
  output logic [5:0]                frame_block,
  output logic                      frame_missing
);

  localparam logic [4:0] SLOT_LAST = 5'd23;

  logic                     resync_seen;
  logic                     clear_command;

  logic [STREAMS-1:0]       sample_valid;
  logic [6:0]               sample_block [STREAMS];
  logic [STREAMS-1:0]       block_moved;
  logic [STREAMS-1:0]       completion;
  logic                     sample_primed;

  logic [STREAMS-1:0]       candidates;
  logic [STREAMS-1:0]       candidate_completion;
  logic [STREAMS-1:0]       agrees;
  logic [6:0]               reference_block;
  logic                     grid_found;

  logic                     grid_set;
  logic [4:0]               slot_count;
  logic [6:0]               next_block;
  logic                     slot_due;

  logic [STREAMS-1:0]       dropped;
  logic [STREAMS-1:0]       reporting;
  logic [STREAMS-1:0]       reporting_q;
  logic [6:0]               step_block;
  logic [STREAMS-1:0]       step;
  logic [STREAMS-1:0]       step_q;
  logic [STREAMS-1:0]       group_in;
  logic [STREAMS-1:0]       group_out;
  logic [3:0]               group_in_size;
  logic [3:0]               group_out_size;
  logic [STREAMS-1:0]       kept;
  logic                     drop_due;
  logic                     samples_held;
  logic                     first_seen;
  logic                     timed_out;
  logic [9:0]               elapsed;
  logic [9:0]               timeout_cycles;
  logic                     timeout_now;

  logic                     issue;
  logic [6:0]               issue_block;
  logic [6:0]               issue_block_next;
  logic [STREAMS-1:0]       issue_mask;
  logic [6:0]               slot_block_next;
  logic [STREAMS-1:0]       slot_mask;

  logic                     command_start;
  logic [6:0]               command_block;
  logic [STREAMS-1:0]       command_mask;

  // Catch the first core edge of the resync pulse. The reset value of 1 keeps
  // a pulse that is already high at the release from clearing a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_seen <= 1'b1;
      clear_command <= 1'b0;
    end else begin
      resync_seen <= cfg_resync;
      clear_command <= cfg_resync && !resync_seen;
    end
  end

  // Repeat the clear, one copy per partition and one for the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_clear <= '0;
      clear <= 1'b0;
    end else begin
      burst_clear <= {PARTITIONS{clear_command}};
      clear <= clear_command;
    end
  end

  // Compare each count with its sample
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      block_moved[s] = done_block[7*s +: 7] != sample_block[s];
    end
  end

  // Sample the block counts and flag the streams whose count moved.
  // The first sample after a reset only primes the registers, because the
  // counts it sees were not completed after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      completion <= '0;
      sample_primed <= 1'b0;
    end else if (clear) begin
      sample_valid <= '0;
      completion <= '0;
    end else begin
      sample_valid <= done_valid;
      sample_primed <= 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        completion[s] <= sample_primed && done_valid[s] && (!sample_valid[s] || block_moved[s]);
      end
    end
  end

  // Load the samples only when a count moves, once per stream in 24 cycles,
  // so that their clock gate is mostly off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        sample_block[s] <= 7'd0;
      end
    end else if (!clear && |block_moved) begin
      for (int s = 0; s < STREAMS; s++) begin
        sample_block[s] <= done_block[7*s +: 7];
      end
    end
  end

  // Compare the candidates with the first one that completed
  assign candidates = stream_enable & ~dropped;
  assign candidate_completion = completion & candidates;

  always_comb begin
    reference_block = 7'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (candidate_completion[s]) begin
        reference_block = sample_block[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      agrees[s] = !candidates[s] || (sample_valid[s] && sample_block[s] == reference_block);
    end
  end

  assign grid_found = !grid_set && |candidate_completion && &agrees;

  // Count the skew timeout in core cycles from the first completion, three per crossing
  assign timeout_cycles = {2'b00, skew_timeout} + {1'b0, skew_timeout, 1'b0};

  always_comb begin
    if (grid_set || timed_out || grid_found) begin
      timeout_now = 1'b0;
    end else if (first_seen) begin
      timeout_now = elapsed == timeout_cycles;
    end else begin
      timeout_now = |candidate_completion && skew_timeout == 8'd0;
    end
  end

  // At the timeout, keep only candidates whose blocks are in step, differing
  // by at most one. A stream that locked an odd number of laps after the
  // others reports blocks an epoch away from theirs, and would otherwise keep
  // the candidates from ever agreeing. The candidates in step with the
  // lowest-numbered one that reports a block are kept, unless those out of
  // step with it are more.
  //
  // The groups take two cycles from the samples of the timeout's cycle: the
  // step of each candidate, then the group sizes and the drop. The samples
  // change only in the cycle after a clk_fe edge, once in three core cycles,
  // so they hold still over the two, and the drop lands before the next
  // crossing's completions.
  function automatic logic in_step(logic [6:0] block, logic [6:0] other);
    logic [6:0] offset;
    offset = block - other + 7'd1;
    return offset <= 7'd2;
  endfunction

  assign reporting = candidates & sample_valid;

  always_comb begin
    step_block = 7'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (reporting[s]) begin
        step_block = sample_block[s];
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      step[s] = in_step(sample_block[s], step_block);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reporting_q <= '0;
      step_q <= '0;
    end else begin
      reporting_q <= reporting;
      step_q <= step;
    end
  end

  always_comb begin
    group_in = reporting_q & step_q;
    group_out = reporting_q & ~step_q;
    group_in_size = 4'd0;
    group_out_size = 4'd0;
    for (int s = 0; s < STREAMS; s++) begin
      group_in_size = group_in_size + {3'd0, group_in[s]};
      group_out_size = group_out_size + {3'd0, group_out[s]};
    end
    kept = group_out_size > group_in_size ? group_out : group_in;
  end

  // The samples hold still while the groups are computed: no completion
  // and no change of the candidates that report a block, or of their steps.
  // Only the bench reads this logic; synthesis drops it with the assertion.
  assign samples_held = completion == '0 && reporting == reporting_q && step == step_q;

  always_ff @(posedge clk) begin
    if (rst_n && !clear && drop_due) begin
      samples_held_for_groups: assert (samples_held);
    end
  end

  // Drop the candidates outside the kept group at the timeout. After it, and
  // until the grid is set, drop in the next cycle each candidate that reports
  // no block, before the next crossing's completions: a stream that goes lost
  // reports none until the next resync, and would otherwise keep the
  // candidates from ever agreeing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      timed_out <= 1'b0;
      elapsed <= 10'd0;
      dropped <= '0;
      drop_due <= 1'b0;
    end else if (clear) begin
      first_seen <= 1'b0;
      timed_out <= 1'b0;
      elapsed <= 10'd0;
      dropped <= '0;
      drop_due <= 1'b0;
    end else begin
      if (|candidate_completion) begin
        first_seen <= 1'b1;
      end
      if ((first_seen || |candidate_completion) && !grid_set && !timed_out) begin
        elapsed <= elapsed + 10'd1;
      end
      drop_due <= timeout_now;
      if (timeout_now) begin
        timed_out <= 1'b1;
      end
      if (drop_due) begin
        dropped <= candidates & ~kept;
      end else if (timed_out && !grid_set) begin
        dropped <= dropped | (stream_enable & ~sample_valid);
      end
    end
  end

  // Keep the slot grid, one slot every 24 core cycles
  assign slot_due = grid_set && slot_count == SLOT_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_set <= 1'b0;
      slot_count <= 5'd0;
      next_block <= 7'd0;
    end else if (clear) begin
      grid_set <= 1'b0;
      slot_count <= 5'd0;
      next_block <= 7'd0;
    end else if (grid_found || slot_due) begin
      grid_set <= 1'b1;
      slot_count <= 5'd0;
      next_block <= issue_block_next;
    end else if (grid_set) begin
      slot_count <= slot_count + 5'd1;
    end
  end

  // Build the burst: the block, and the candidates that reached it or the next.
  // The grid is found only while grid_set is low and a slot falls due only
  // while it is high, which lets grid_set pick the block. A grid is found
  // only when every candidate reports the reference block, and the mask is
  // then the candidates. Both keep the stream enables and the reference
  // block out of the long compare path to the mask.
  assign issue = grid_found || slot_due;
  assign issue_block = grid_set ? next_block : reference_block;
  assign issue_block_next = issue_block + 7'd1;
  assign slot_block_next = next_block + 7'd1;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      slot_mask[s] = candidates[s] && sample_valid[s] && (sample_block[s] == next_block || sample_block[s] == slot_block_next);
    end
  end

  assign issue_mask = grid_set ? slot_mask : candidates;

  // Register the burst command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
    end else begin
      command_start <= issue && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_block <= 7'd0;
      command_mask <= '0;
      frame_missing <= 1'b0;
    end else if (issue) begin
      command_block <= issue_block;
      command_mask <= issue_mask;
      frame_missing <= |(stream_enable & ~issue_mask);
    end
  end

  assign frame_block = command_block[5:0];

  // Repeat the command towards each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= '0;
    end else begin
      burst_start <= {PARTITIONS{command_start && !clear}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_block <= '0;
      burst_mask <= '0;
    end else if (command_start) begin
      burst_block <= {PARTITIONS{command_block}};
      burst_mask <= command_mask;
    end
  end

endmodule
