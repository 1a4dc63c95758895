// Burst reader
module burst_reader
  import alignment_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             burst_start,
  input  logic [6:0]       burst_block,
  input  logic [1:0]       burst_mask,
  input  logic             burst_clear,

  input  logic             first_pass_a,
  input  logic [2:0]       first_tag_a,
  input  logic             first_pass_b,
  input  logic [2:0]       first_tag_b,

  output logic             read_enable_a,
  output logic             read_enable_b,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [31:0]      read_data_a_lo,
  input  logic [31:0]      read_data_b_lo,
  // The hi words' bits above the parity are written as zeros and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      read_data_a_hi,
  input  logic [31:0]      read_data_b_hi,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             burst_begin,
  output logic             data_valid,
  output logic             crossing_valid,
  output logic [2:0]       crossing,
  output logic [2:0][15:0] stubs_a,
  output logic [2:0][15:0] stubs_b,
  output logic             block_error,
  output logic             block_check
);

  // Accept the burst and step the address
  logic       active;
  logic [6:0] block;
  logic [1:0] mask;
  logic [2:0] address_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      burst_begin <= 1'b0;
      block <= '0;
      mask <= '0;
      address_crossing <= '0;
    end else begin
      burst_begin <= burst_start & ~burst_clear;
      if (burst_clear) begin
        active <= 1'b0;
      end else if (burst_start) begin
        active <= 1'b1;
        block <= burst_block;
        mask <= burst_mask;
        address_crossing <= '0;
      end else if (active) begin
        active <= address_crossing != 3'd7;
        address_crossing <= address_crossing + 3'd1;
      end
    end
  end

  // Read only the streams in the mask, whose data is the only data used
  assign read_enable_a = active & mask[0];
  assign read_enable_b = active & mask[1];
  assign read_address = {block[ADDRESS_BITS-4:0], address_crossing};

  // Follow each read through the SRAM
  logic       read_valid;
  logic [2:0] read_crossing;
  logic [2:0] data_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      crossing_valid <= 1'b0;
      read_crossing <= '0;
      data_crossing <= '0;
      crossing <= '0;
    end else begin
      read_valid <= active & ~burst_clear;
      data_valid <= read_valid & ~burst_clear;
      crossing_valid <= data_valid & ~burst_clear;
      read_crossing <= address_crossing;
      data_crossing <= read_crossing;
      crossing <= data_crossing;
    end
  end

  // Capture the SRAM outputs with nothing in front of the registers. The
  // load enable must stay a clock gate, since a hold multiplexer would sit
  // after DOUT in the SRAM read path.
  // A word's age is its block's epoch, and where the SRAM has fewer than
  // 512 entries also the tag's bit 8, the block's bit 5. The hi word holds
  // the stubs, the error bit, the age and the parity.
  localparam int AGE_BITS = ADDRESS_BITS < 9 ? 2 : 1;
  localparam int HI_BITS = 18 + AGE_BITS;

  logic [31:0]        data_a_lo;
  logic [HI_BITS-1:0] data_a_hi;
  logic [31:0]        data_b_lo;
  logic [HI_BITS-1:0] data_b_hi;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_a_lo <= read_data_a_lo;
      data_a_hi <= read_data_a_hi[HI_BITS-1:0];
      data_b_lo <= read_data_b_lo;
      data_b_hi <= read_data_b_hi[HI_BITS-1:0];
    end
  end

  // Check the stored words in the order of precedence: mask, crossings
  // before the first tag, parity and age, error bit
  function automatic logic [2:0] judge(
    input logic                 in_mask,
    input logic                 before_first,
    input logic [AGE_BITS-1:0]  age,
    input logic [31:0]          data_lo,
    input logic [HI_BITS-1:0]   data_hi
  );
    logic damaged;
    logic keep;
    logic error;
    logic check;
    damaged = (^{data_hi, data_lo}) | (data_hi[HI_BITS-2:17] != age);
    keep = in_mask & ~before_first & ~damaged & ~data_hi[16];
    error = in_mask & (before_first | (~damaged & data_hi[16]));
    check = in_mask & ~before_first & damaged;
    return {keep, error, check};
  endfunction

  logic first_block;
  logic keep_a;
  logic keep_b;
  logic error_a;
  logic error_b;
  logic check_a;
  logic check_b;

  assign first_block = block == 7'd0;

  assign {keep_a, error_a, check_a} = judge(mask[0], first_pass_a & first_block & (data_crossing < first_tag_a), block[6 -: AGE_BITS], data_a_lo, data_a_hi);
  assign {keep_b, error_b, check_b} = judge(mask[1], first_pass_b & first_block & (data_crossing < first_tag_b), block[6 -: AGE_BITS], data_b_lo, data_b_hi);

  // Unpack the stubs and clear those that fail
  logic [2:0][15:0] stored_a;
  logic [2:0][15:0] stored_b;

  assign stored_a = {data_a_hi[15:0], data_a_lo};
  assign stored_b = {data_b_hi[15:0], data_b_lo};

  for (genvar s = 0; s < 3; s++) begin : g_stub
    assign stubs_a[s] = {stored_a[s][15] & keep_a, stored_a[s][14:0]};
    assign stubs_b[s] = {stored_b[s][15] & keep_b, stored_b[s][14:0]};
  end

  // Collect the block flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_error <= 1'b0;
      block_check <= 1'b0;
    end else if (burst_start) begin
      block_error <= 1'b0;
      block_check <= 1'b0;
    end else if (data_valid) begin
      block_error <= block_error | error_a | error_b;
      block_check <= block_check | check_a | check_b;
    end
  end

endmodule
