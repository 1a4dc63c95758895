// Scan shift testbench
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lengths [CHAINS];
  int failures = 0;

`ifdef TOP
  `MODULE dut (
    .clk_core(1'b0),
    .clk_fe(1'b0),
    .clk_link(1'b0),
    .clk_scan(clock),
    .rst_core_n(1'b1),
    .rst_fe_n(1'b1),
    .rst_link_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `MODULE dut (
    .clk_core(clock),
    .clk_fe(clock),
    .rst_core_n(1'b1),
    .rst_fe_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift at 40 ns
  always #20 clock = ~clock;

  initial begin
    $readmemh(`LENGTHS, lengths);
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Drive each bit before the rising edge and sample after it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle > 0)
        seen[cycle - 1] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      sent[cycle] = scan_in;
    end
    @(negedge clock);
    seen[CYCLES - 1] = scan_out;

    // Compare every chain with its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = int'(lengths[chain]);
      automatic int wrong = 0;
      automatic int first = -1;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length + 1][chain]) begin
          wrong++;
          if (first < 0)
            first = cycle;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits returned", chain, length, CYCLES - length + 1);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length, wrong, CYCLES - length + 1, first);
        failures++;
      end
    end

    if (failures > 0)
      $fatal(1, "scan_shift: FAIL, %0d chain(s) lost the pattern", failures);
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
