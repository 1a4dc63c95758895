// Two-list merge
module list_merge
  import concentrator_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear,

  // Sorted input lists
  input  logic                                    in_valid,
  input  logic [FRAME_RECORDS*(ENTRY_BITS+2)-1:0] first_entries,
  input  logic [4:0]                              first_count,
  input  logic [FRAME_RECORDS*(ENTRY_BITS+2)-1:0] second_entries,
  input  logic [4:0]                              second_count,

  // Best 16 of both, in order
  output logic                                    out_valid,
  output logic [FRAME_RECORDS*(ENTRY_BITS+2)-1:0] out_entries,
  output logic [4:0]                              out_count,
  output logic                                    out_dropped
);

  localparam int DEPTH = FRAME_RECORDS;
  localparam int BITS = ENTRY_BITS + 2;

  // An element is the rank key followed by the entry fields that do not rank.
  // The key is absent, absolute bend, crossing, front-end id and place in the
  // input list. The id tells the two lists apart and the place keeps the stubs
  // of one word in order, so no two present elements tie.
  localparam int KEY_BITS = 1 + 4 + 3 + 3 + 4;
  localparam int REST_BITS = BITS - 6;
  localparam int ELEMENT_BITS = KEY_BITS + REST_BITS;

  typedef logic [ELEMENT_BITS-1:0] element_t;

  element_t   first_list [DEPTH];
  element_t   second_list [DEPTH];
  element_t   early [DEPTH];
  element_t   early_q [DEPTH];
  element_t   late [DEPTH];
  logic [5:0] total;
  logic       early_valid;
  logic [4:0] early_count;
  logic       early_dropped;

  // Build an element, with absent places last
  function automatic element_t make_element(input logic present, input logic [3:0] place, input logic [BITS-1:0] entry);
    logic [3:0] bend;
    logic [3:0] magnitude;
    bend = entry[6:3];
    magnitude = bend[3] ? 4'(-bend) : bend;
    return {!present, magnitude, entry[17:15], entry[20:18], place, entry[REST_BITS-1:0]};
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_list[i] = make_element(5'(i) < first_count, 4'(i), first_entries[BITS*i +: BITS]);
      second_list[i] = make_element(5'(i) < second_count, 4'(i), second_entries[BITS*i +: BITS]);
    end
  end

  // Stage one: keep the better of first entry i and second entry 15 - i,
  // which leaves the best 16 as a bitonic sequence, then sort at distances 8 and 4
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      early[i] = second_list[DEPTH-1-i][ELEMENT_BITS-1 -: KEY_BITS] < first_list[i][ELEMENT_BITS-1 -: KEY_BITS] ? second_list[DEPTH-1-i] : first_list[i];
    end
    for (int level = 3; level >= 2; level--) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((i & (1 << level)) == 0 && early[i + (1 << level)][ELEMENT_BITS-1 -: KEY_BITS] < early[i][ELEMENT_BITS-1 -: KEY_BITS]) begin
          {early[i], early[i + (1 << level)]} = {early[i + (1 << level)], early[i]};
        end
      end
    end
  end

  assign total = {1'b0, first_count} + {1'b0, second_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        early_q[i] <= early[i];
      end
      early_count <= total > 6'(DEPTH) ? 5'(DEPTH) : total[4:0];
      early_dropped <= total > 6'(DEPTH);
    end
  end

  // Stage two: sort at distances 2 and 1
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      late[i] = early_q[i];
    end
    for (int level = 1; level >= 0; level--) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((i & (1 << level)) == 0 && late[i + (1 << level)][ELEMENT_BITS-1 -: KEY_BITS] < late[i][ELEMENT_BITS-1 -: KEY_BITS]) begin
          {late[i], late[i + (1 << level)]} = {late[i + (1 << level)], late[i]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= early_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid) begin
      for (int k = 0; k < DEPTH; k++) begin
        out_entries[BITS*k +: BITS] <= {late[k][REST_BITS+4 +: 3], late[k][REST_BITS+7 +: 3], late[k][REST_BITS-1:0]};
      end
      out_count <= early_count;
      out_dropped <= early_dropped;
    end
  end

endmodule
