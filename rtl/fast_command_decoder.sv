// Fast-command decoder
module fast_command_decoder
  import concentrator_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] fe_command,
  output logic       cfg_resync,
  output logic       write_enable,
  output logic [3:0] write_address,
  output logic [7:0] write_data
);

  localparam logic [7:0] BYTE_RESYNC = 8'hA1;
  localparam logic [7:0] BYTE_HEADER = 8'hA2;
  localparam logic [3:0] NIBBLE_DATA = 4'h5;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_ADDRESS,
    PACKET_HIGH,
    PACKET_LOW
  } packet_state_t;

  logic [7:0]    command_byte;
  packet_state_t packet_state;
  packet_state_t packet_next;
  logic [3:0]    packet_address;
  logic [3:0]    packet_high;
  logic          is_data;
  logic          is_header;

  // Capture the byte beside the pins, on the edge that samples the streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_byte <= 8'd0;
    end else begin
      command_byte <= fe_command;
    end
  end

  assign is_data = command_byte[7:4] == NIBBLE_DATA;
  assign is_header = command_byte == BYTE_HEADER;

  // Raise the resync for the crossing after the byte was sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_resync <= 1'b0;
    end else begin
      cfg_resync <= command_byte == BYTE_RESYNC;
    end
  end

  // Step through the packet. A byte that is not data ends the packet and is
  // then taken as it stands, so a header inside a packet starts a new one.
  always_comb begin
    if (is_header) begin
      packet_next = PACKET_ADDRESS;
    end else if (is_data && packet_state == PACKET_ADDRESS) begin
      packet_next = PACKET_HIGH;
    end else if (is_data && packet_state == PACKET_HIGH) begin
      packet_next = PACKET_LOW;
    end else begin
      packet_next = PACKET_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_NONE;
    end else begin
      packet_state <= packet_next;
    end
  end

  // Hold the address and high nibble
  always_ff @(posedge clk) begin
    if (packet_state == PACKET_ADDRESS) begin
      packet_address <= command_byte[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (packet_state == PACKET_HIGH) begin
      packet_high <= command_byte[3:0];
    end
  end

  // Write on the third data byte
  assign write_enable = packet_state == PACKET_LOW && is_data;
  assign write_address = packet_address;
  assign write_data = {packet_high, command_byte[3:0]};

endmodule
