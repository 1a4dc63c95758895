// Configuration registers
module config_registers
  import concentrator_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_resync,
  input  logic                  write_enable,
  input  logic [3:0]            write_address,
  input  logic [7:0]            write_data,
  output logic [8*STREAMS-1:0]  window,
  output logic [STREAMS-1:0]    stream_enable,
  output logic                  module_type,
  output logic [7:0]            skew_timeout
);

  localparam logic [7:0] WINDOW_RESET = 8'h78;
  localparam logic [7:0] TIMEOUT_RESET = 8'd8;
  localparam logic [3:0] ADDRESS_ENABLE = 4'd8;
  localparam logic [3:0] ADDRESS_MODULE = 4'd9;
  localparam logic [3:0] ADDRESS_TIMEOUT = 4'd10;

  logic [8*STREAMS-1:0] written_window;
  logic [STREAMS-1:0]   written_enable;
  logic                 written_module;
  logic [7:0]           written_timeout;

  // Written copies, loaded by packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_window <= {STREAMS{WINDOW_RESET}};
      written_enable <= '1;
      written_module <= 1'b0;
      written_timeout <= TIMEOUT_RESET;
    end else if (write_enable) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_address == 4'(s)) begin
          written_window[8*s +: 8] <= write_data;
        end
      end
      if (write_address == ADDRESS_ENABLE) begin
        written_enable <= write_data;
      end
      if (write_address == ADDRESS_MODULE) begin
        written_module <= write_data[0];
      end
      if (write_address == ADDRESS_TIMEOUT) begin
        written_timeout <= write_data;
      end
    end
  end

  // Working copies, loaded at the clk_fe edge that ends the resync pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= {STREAMS{WINDOW_RESET}};
      stream_enable <= '1;
      module_type <= 1'b0;
      skew_timeout <= TIMEOUT_RESET;
    end else if (cfg_resync) begin
      window <= written_window;
      stream_enable <= written_enable;
      module_type <= written_module;
      skew_timeout <= written_timeout;
    end
  end

endmodule
