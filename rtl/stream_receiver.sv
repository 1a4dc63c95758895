// Stream receiver
module stream_receiver
  import alignment_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] fe_word,
  input  logic        resync,

  output logic        write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [31:0] write_data_lo,
  output logic [31:0] write_data_hi,

  output logic        done_valid,
  output logic [6:0]  done_block,
  output logic        first_pass,
  output logic [2:0]  first_tag
);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    LOCKED,
    LOST
  } state_t;

  // Register the word at the pins
  logic [63:0] word;

  always_ff @(posedge clk) begin
    word <= fe_word;
  end

  // Check the word
  logic       good;
  logic [8:0] tag;

  assign good = ~^word & (word[62:57] == 6'd0);
  assign tag = word[56:48];

  // Apply the resync to the word that is checked while it is decoded
  state_t     state;
  state_t     mode;
  logic [8:0] expected_tag;
  logic       expected_valid;
  logic [3:0] seek_count;
  logic       accept;

  always_comb begin
    if (resync) begin
      mode = SEEK;
    end else begin
      mode = state;
    end
  end

  // Accept a good block 0 word that breaks the old sequence. From the word
  // sampled at r+8 on, where seek_count reaches 8, any good block 0 word is
  // accepted, which covers a resync at the tag wrap.
  assign accept = mode == SEEK && good && tag[8:3] == 6'd0 && (!expected_valid || tag != expected_tag || (!resync && seek_count[3]));

  // Store one word per crossing once locked, as an error word when it is bad
  // or its tag is not the address
  logic [8:0] address;
  logic       epoch;
  logic [2:0] bad_count;
  logic       locked;
  logic       give_up;
  logic       intact;
  logic       write_epoch;
  logic       write_parity;

  assign locked = mode == LOCKED;
  assign intact = accept || (good && tag == address);
  assign give_up = locked && !intact && bad_count == 3'd7;
  assign write_epoch = locked & epoch;

  // The hi word: parity, the word's age, the error bit and stubs. With 512
  // entries the age is the epoch. With fewer, a tag and the tag 256 later
  // share an address, and the age is the epoch and the tag's bit 8.
  if (ADDRESS_BITS < 9) begin : g_shared_parity
    assign write_parity = (intact & ^word[47:0]) ^ write_epoch ^ (locked ? address[8] : tag[8]) ^ ~intact;
  end else begin : g_own_parity
    assign write_parity = (intact & ^word[47:0]) ^ write_epoch ^ ~intact;
  end

  assign write_enable = accept | (locked & ~give_up);
  if (ADDRESS_BITS < 9) begin : g_shared_address
    assign write_address = locked ? address[ADDRESS_BITS-1:0] : tag[ADDRESS_BITS-1:0];
  end else begin : g_own_address
    assign write_address = locked ? address : tag;
  end
  assign write_data_lo = intact ? word[31:0] : 32'd0;
  if (ADDRESS_BITS < 9) begin : g_shared_word
    assign write_data_hi = {12'd0, write_parity, write_epoch, locked ? address[8] : tag[8], ~intact, intact ? word[47:32] : 16'd0};
  end else begin : g_own_word
    assign write_data_hi = {13'd0, write_parity, write_epoch, ~intact, intact ? word[47:32] : 16'd0};
  end

  // Track the tag sequence in every state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_tag <= '0;
      expected_valid <= 1'b0;
    end else begin
      expected_tag <= (good ? tag : expected_tag) + 9'd1;
      expected_valid <= expected_valid | good;
    end
  end

  // Count the crossings since the resync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_count <= '0;
    end else if (resync) begin
      seek_count <= 4'd2;
    end else if (state == SEEK && !seek_count[3]) begin
      seek_count <= seek_count + 4'd1;
    end
  end

  // Step the receiver state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      epoch <= 1'b0;
      bad_count <= '0;
      done_valid <= 1'b0;
      done_block <= '0;
      first_pass <= 1'b0;
      first_tag <= '0;
    end else if (accept) begin
      state <= LOCKED;
      address <= tag + 9'd1;
      epoch <= 1'b0;
      bad_count <= '0;
      done_valid <= tag[2:0] == 3'd7;
      done_block <= '0;
      first_pass <= 1'b1;
      first_tag <= tag[2:0];
    end else if (mode == SEEK) begin
      state <= SEEK;
      done_valid <= 1'b0;
      first_pass <= 1'b0;
    end else if (give_up) begin
      state <= LOST;
      done_valid <= 1'b0;
    end else if (locked) begin
      address <= address + 9'd1;
      bad_count <= intact ? 3'd0 : bad_count + 3'd1;

      // Hold first_pass until the first wrap. With a skew of 7 the early
      // stream completes block 1 at core cycle 3n+6, before block 0 is read,
      // so clearing it at block 1 would be too early.
      if (address == 9'd511) begin
        epoch <= ~epoch;
        first_pass <= 1'b0;
      end
      if (address[2:0] == 3'd7) begin
        done_valid <= 1'b1;
        done_block <= {epoch, address[8:3]};
      end
    end
  end

endmodule
