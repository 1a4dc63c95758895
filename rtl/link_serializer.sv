// Link serializer
module link_serializer
  import concentrator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Core frame register and its ready pulse, clk_core
  input  logic                 frame_ready,
  input  logic [FRAME_BITS-1:0] frame_data,

  // Copy strobe, high in the link cycle that ends with the copy edge
  output logic                 frame_copy,

  // East pins
  output logic [WORD_BITS-1:0] link_word,
  output logic                 link_strobe
);

  localparam int WORDS = FRAME_BITS / WORD_BITS;

  // Word on the pins with no frame to send (from release 1.3; before, 0)
  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;

  logic [FRAME_BITS-1:0] link_frame;
  logic                  frame_loaded;
  logic                  sending;
  logic [3:0]            word_index;
  logic [WORD_BITS-1:0]  next_word;

  // Sample frame_ready, the only clk_core to clk_link path in the half-cycle
  // pair. The frame is copied one link cycle later as a two-cycle path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_copy <= 1'b0;
      frame_loaded <= 1'b0;
    end else begin
      frame_copy <= frame_ready;
      frame_loaded <= frame_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_copy) begin
      link_frame <= frame_data;
    end
  end

  // Count the words, starting at word 0 after the copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word_index <= 4'd0;
    end else if (frame_loaded) begin
      sending <= 1'b1;
      word_index <= 4'd1;
    end else if (sending) begin
      sending <= word_index != 4'(WORDS - 1);
      word_index <= word_index + 4'd1;
    end
  end

  // Pick the next word, most significant first. With no frame to send the
  // pins carry the idle code, so that the back end can tell a link that is
  // up and idle from data lines stuck at 0 (release 1.3).
  always_comb begin
    next_word = '0;
    if (frame_loaded) begin
      next_word = link_frame[FRAME_BITS-1 -: WORD_BITS];
    end else if (sending) begin
      for (int w = 1; w < WORDS; w++) begin
        if (word_index == 4'(w)) begin
          next_word = link_frame[FRAME_BITS-1-WORD_BITS*w -: WORD_BITS];
        end
      end
    end else begin
      next_word = IDLE_CODE;
    end
  end

  // Drive the pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_word <= '0;
      link_strobe <= 1'b0;
    end else begin
      link_word <= next_word;
      link_strobe <= frame_loaded;
    end
  end

endmodule
