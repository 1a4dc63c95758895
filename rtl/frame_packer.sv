// Frame packer
module frame_packer
  import concentrator_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear,

  // Merged list and its status
  input  logic                                    merged_valid,
  input  logic [FRAME_RECORDS*(ENTRY_BITS+3)-1:0] merged_entries,
  input  logic [4:0]                              merged_count,
  input  logic                                    merged_lost,
  input  logic                                    merged_error,
  input  logic                                    merged_check,

  // Block number and missing flag from the scheduler
  input  logic [5:0]                              frame_block,
  input  logic                                    frame_missing,

  // Working configuration
  input  logic                                    module_type,

  // Core frame register
  output logic                                    frame_ready,
  output logic [FRAME_BITS-1:0]                   frame_data
);

  localparam int BITS = ENTRY_BITS + 3;
  localparam int HEADER_BITS = 16;
  localparam int RECORD_2S = 18;
  localparam int RECORD_PS = 21;
  localparam int RECORDS_PS = 14;
  localparam int RECORDS_TOP = FRAME_BITS - HEADER_BITS - 1;

  logic                     truncate_valid;
  logic [4:0]               record_count;
  logic                     truncation;
  logic                     record_type;
  logic [4:0]               capacity;
  logic [FRAME_RECORDS-1:0] record_kept;
  logic [RECORD_PS-1:0]     record [FRAME_RECORDS];
  logic [FRAME_BITS-1:0]    frame_2s;
  logic [FRAME_BITS-1:0]    frame_ps;
  logic [HEADER_BITS-1:0]   header;
  logic                     pack_enable;

  // Truncate to the frame capacity
  assign capacity = module_type ? 5'(RECORDS_PS) : 5'(FRAME_RECORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncate_valid <= 1'b0;
    end else begin
      truncate_valid <= merged_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      record_count <= merged_count > capacity ? capacity : merged_count;
      truncation <= merged_lost || merged_count > capacity;
      record_type <= module_type;
    end
  end

  // Rebuild the record fields of a ranked entry
  function automatic logic [RECORD_PS-1:0] make_record(input logic [BITS-1:0] entry);
    logic [3:0] magnitude;
    logic [3:0] bend;
    magnitude = entry[21:18];
    bend = entry[3] ? 4'(-magnitude) : magnitude;
    return {entry[14:12], entry[17:15], entry[11:4], bend, entry[2:0]};
  endfunction

  // Clear every record beyond the count
  always_comb begin
    for (int r = 0; r < FRAME_RECORDS; r++) begin
      record_kept[r] = 5'(r) < record_count;
      record[r] = record_kept[r] ? make_record(merged_entries[BITS*r +: BITS]) : '0;
    end
  end

  // Lay out both record formats behind the header
  assign header = {frame_block, record_count, truncation, record_type, frame_missing, merged_error, merged_check};

  always_comb begin
    frame_2s = '0;
    frame_2s[FRAME_BITS-1 -: HEADER_BITS] = header;
    for (int r = 0; r < FRAME_RECORDS; r++) begin
      frame_2s[RECORDS_TOP - RECORD_2S*r -: RECORD_2S] = record[r][RECORD_PS-1 -: RECORD_2S];
    end
  end

  always_comb begin
    frame_ps = '0;
    frame_ps[FRAME_BITS-1 -: HEADER_BITS] = header;
    for (int r = 0; r < RECORDS_PS; r++) begin
      frame_ps[RECORDS_TOP - RECORD_PS*r -: RECORD_PS] = record[r];
    end
  end

  // Load the core frame register and raise frame_ready for one cycle
  assign pack_enable = truncate_valid && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= pack_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_enable) begin
      frame_data <= record_type ? frame_ps : frame_2s;
    end
  end

endmodule
