// Six-stub sort
module six_sort
  import concentrator_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       burst_clear,

  input  logic                       crossing_valid,
  input  logic [2:0]                 crossing,
  input  logic [2:0][15:0]           stubs_a,
  input  logic [2:0][15:0]           stubs_b,

  output logic                       batch_valid,
  output logic                       batch_last,
  output logic [5:0][3:0]            batch_score,
  output logic [5:0][ENTRY_BITS-1:0] batch_entry
);

  // An element holds the score, the order and the entry. The order is 5
  // minus the position in the batch, so that equal scores keep their batch
  // order and the network is stable.
  localparam int ELEMENT_BITS = 7 + ENTRY_BITS;

  function automatic logic [2*ELEMENT_BITS-1:0] exchange(logic [ELEMENT_BITS-1:0] first, logic [ELEMENT_BITS-1:0] second);
    if (second[ELEMENT_BITS-1 -: 7] > first[ELEMENT_BITS-1 -: 7]) begin
      return {second, first};
    end
    return {first, second};
  endfunction

  // Build entries and scores
  logic [5:0][15:0]             stubs;
  logic [5:0][ELEMENT_BITS-1:0] unsorted;

  assign stubs = {stubs_b, stubs_a};

  for (genvar s = 0; s < 6; s++) begin : g_element
    logic [3:0] magnitude;

    assign magnitude = stubs[s][11] ? 4'd0 - stubs[s][11:8] : stubs[s][11:8];

    // Give an empty stub score 0 and a zero entry
    assign unsorted[s] = stubs[s][15] ? {4'd15 - magnitude, 3'd5 - 3'(s), crossing, s >= 3, stubs[s][7:0], stubs[s][11:8], stubs[s][14:12]}
                                      : {4'd0, 3'd5 - 3'(s), {ENTRY_BITS{1'b0}}};
  end

  // Run layers one to three
  logic [5:0][ELEMENT_BITS-1:0] layer_1;
  logic [5:0][ELEMENT_BITS-1:0] layer_2;
  logic [5:0][ELEMENT_BITS-1:0] layer_3;

  assign {layer_1[0], layer_1[5]} = exchange(unsorted[0], unsorted[5]);
  assign {layer_1[1], layer_1[3]} = exchange(unsorted[1], unsorted[3]);
  assign {layer_1[2], layer_1[4]} = exchange(unsorted[2], unsorted[4]);

  assign layer_2[0] = layer_1[0];
  assign {layer_2[1], layer_2[2]} = exchange(layer_1[1], layer_1[2]);
  assign {layer_2[3], layer_2[4]} = exchange(layer_1[3], layer_1[4]);
  assign layer_2[5] = layer_1[5];

  assign {layer_3[0], layer_3[3]} = exchange(layer_2[0], layer_2[3]);
  assign layer_3[1] = layer_2[1];
  assign layer_3[4] = layer_2[4];
  assign {layer_3[2], layer_3[5]} = exchange(layer_2[2], layer_2[5]);

  logic                         middle_valid;
  logic                         middle_last;
  logic [5:0][ELEMENT_BITS-1:0] middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_last <= 1'b0;
    end else begin
      middle_valid <= crossing_valid & ~burst_clear;
      middle_last <= crossing == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_valid) middle <= layer_3;
  end

  // Run layers four and five
  logic [5:0][ELEMENT_BITS-1:0] layer_4;
  logic [5:0][ELEMENT_BITS-1:0] layer_5;

  assign {layer_4[0], layer_4[1]} = exchange(middle[0], middle[1]);
  assign {layer_4[2], layer_4[3]} = exchange(middle[2], middle[3]);
  assign {layer_4[4], layer_4[5]} = exchange(middle[4], middle[5]);

  assign layer_5[0] = layer_4[0];
  assign {layer_5[1], layer_5[2]} = exchange(layer_4[1], layer_4[2]);
  assign {layer_5[3], layer_5[4]} = exchange(layer_4[3], layer_4[4]);
  assign layer_5[5] = layer_4[5];

  // Drop the order field
  logic [5:0][3:0]            sorted_score;
  logic [5:0][ENTRY_BITS-1:0] sorted_entry;

  for (genvar s = 0; s < 6; s++) begin : g_sorted
    assign sorted_score[s] = layer_5[s][ELEMENT_BITS-1 -: 4];
    assign sorted_entry[s] = layer_5[s][ENTRY_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
      batch_last <= 1'b0;
    end else begin
      batch_valid <= middle_valid & ~burst_clear;
      batch_last <= middle_last;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      batch_score <= sorted_score;
      batch_entry <= sorted_entry;
    end
  end

endmodule
