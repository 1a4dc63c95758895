// Two-list merge
module list_merge
  import concentrator_pkg::*;
#(
  // Compare levels ahead of the first register, 1 to 3
  parameter int FRONT_LEVELS = 1
)
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear,

  // Sorted input lists, held from in_valid until the next block
  input  logic                                    in_valid,
  input  logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0] first_entries,
  input  logic [4:0]                              first_count,
  input  logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0] second_entries,
  input  logic [4:0]                              second_count,

  // Best 16 of both, in order
  output logic                                    out_valid,
  output logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0] out_entries,
  output logic [4:0]                              out_count,
  output logic                                    out_dropped
);

  localparam int DEPTH = FRAME_RECORDS;
  localparam int BITS = ENTRY_BITS + 3;
  localparam int LEVELS = 5;
  localparam int MIDDLE_END = FRONT_LEVELS + 2;

  // An element is the ranked entry with its list and place inserted behind
  // the magnitude and crossing. The list and place break every tie in the
  // order of the two input lists, so the network needs no stable exchange.
  localparam int RANK_BITS = 7;
  localparam int PAYLOAD_BITS = BITS - RANK_BITS;
  localparam int KEY_BITS = RANK_BITS + 5;
  localparam int ELEMENT_BITS = KEY_BITS + PAYLOAD_BITS;

  typedef logic [ELEMENT_BITS-1:0] element_t;

  element_t   inputs [2*DEPTH];
  element_t   front [DEPTH];
  element_t   front_q [DEPTH];
  element_t   middle [DEPTH];
  element_t   middle_q [DEPTH];
  element_t   tail [DEPTH];
  logic       front_valid;
  logic [5:0] total;

  function automatic element_t make_element(input logic list, input logic [3:0] place, input logic [BITS-1:0] entry);
    return {entry[BITS-1 -: RANK_BITS], list, place, entry[PAYLOAD_BITS-1:0]};
  endfunction

  function automatic logic behind(input element_t left, input element_t right);
    return right[ELEMENT_BITS-1 -: KEY_BITS] < left[ELEMENT_BITS-1 -: KEY_BITS];
  endfunction

  // Label both lists
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      inputs[i] = make_element(1'b0, 4'(i), first_entries[BITS*i +: BITS]);
      inputs[DEPTH + i] = make_element(1'b1, 4'(i), second_entries[BITS*i +: BITS]);
    end
  end

  // Level 0 keeps the better of first entry i and second entry 15 - i, which
  // leaves the best 16 as a bitonic sequence. Levels 1 to 4 sort it at
  // distances 8, 4, 2 and 1.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      front[i] = behind(inputs[i], inputs[2*DEPTH-1-i]) ? inputs[2*DEPTH-1-i] : inputs[i];
    end
    for (int level = 1; level < FRONT_LEVELS; level++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((i & (DEPTH >> level)) == 0 && behind(front[i], front[i + (DEPTH >> level)])) begin
          {front[i], front[i + (DEPTH >> level)]} = {front[i + (DEPTH >> level)], front[i]};
        end
      end
    end
  end

  // Pass the valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      front_valid <= in_valid && !clear;
      out_valid <= front_valid && !clear;
    end
  end

  // Register the front levels and the count
  assign total = {1'b0, first_count} + {1'b0, second_count};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        front_q[i] <= front[i];
      end
      out_count <= total > 6'(DEPTH) ? 5'(DEPTH) : total[4:0];
      out_dropped <= total > 6'(DEPTH);
    end
  end

  // Run the middle levels
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      middle[i] = front_q[i];
    end
    for (int level = FRONT_LEVELS; level < MIDDLE_END; level++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((i & (DEPTH >> level)) == 0 && behind(middle[i], middle[i + (DEPTH >> level)])) begin
          {middle[i], middle[i + (DEPTH >> level)]} = {middle[i + (DEPTH >> level)], middle[i]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        middle_q[i] <= middle[i];
      end
    end
  end

  // Run the tail levels. They are left to the stage that reads out_entries.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail[i] = middle_q[i];
    end
    for (int level = MIDDLE_END; level < LEVELS; level++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((i & (DEPTH >> level)) == 0 && behind(tail[i], tail[i + (DEPTH >> level)])) begin
          {tail[i], tail[i + (DEPTH >> level)]} = {tail[i + (DEPTH >> level)], tail[i]};
        end
      end
    end
  end

  // Drop the list and place
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      out_entries[BITS*k +: BITS] = {tail[k][ELEMENT_BITS-1 -: RANK_BITS], tail[k][PAYLOAD_BITS-1:0]};
    end
  end

endmodule
