// Scan shift through every chain of the vcb netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: test_mode and scan_en high, resets released, one clock
  vcb dut (
    .clk_core      (tester_clock),
    .clk_cfg       (tester_clock),
    .clk_ing       (tester_clock),
    .clk_dl        (tester_clock),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rst_ing_n     (1'b1),
    .rst_dl_n      (1'b1),
    .ing0_valid    (1'b0),
    .ing0_ready    (),
    .ing0_data     (16'h0000),
    .ing1_valid    (1'b0),
    .ing1_ready    (),
    .ing1_data     (16'h0000),
    .ing2_valid    (1'b0),
    .ing2_ready    (),
    .ing2_data     (16'h0000),
    .ing3_valid    (1'b0),
    .ing3_ready    (),
    .ing3_data     (16'h0000),
    .dl_data       (),
    .dl_valid      (),
    .dl_sof        (),
    .dl_ready      (1'b0),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .cmp_data      (128'h0),
    .cmp_check     (16'h0000),
    .cmp_valid     (1'b0),
    .cmp_last      (1'b0),
    .cmp_ready     (),
    .mmc_data      (),
    .mmc_check     (),
    .mmc_valid     (),
    .mmc_last      (),
    .mmc_ready     (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic [30:0] lfsr [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int value;
  int longest;
  int cycles;
  int failures;
  logic expected;

  initial begin
    `include "flop_delays.vh"

    // Chains from the trace
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      invert[k] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        length[k] = value;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        invert[k] = value;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      lfsr[k] = 31'h1234_5678 + 31'(k * 7919);
      compared[k] = 0;
      wrong[k] = 0;
    end

    // Every chain is compared over at least 256 cycles after its flush
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  the longest chain (%0d flops) is too long for this testbench", longest);
      $finish;
    end

    // Shift: scan_in changes 5 ns after the falling edge, scan_out is strobed
    // 5 ns before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
        scan_in[k] = lfsr[k][0];
        sent[k][cycle] = lfsr[k][0];
      end
      #10;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] >= 0 && cycle >= length[k]) begin
          expected = sent[k][cycle - length[k]] ^ invert[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (wrong[k] == 0) begin
              first_cycle[k] = cycle;
              first_expected[k] = expected;
              first_seen[k] = scan_out[k];
            end
            wrong[k]++;
          end
        end
      end
      #5 tester_clock = 1'b1;
      #20 tester_clock = 1'b0;
    end

    // Results
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $display("FAIL  chain %0d: not simulated, its trace failed", k);
        failures++;
      end else if (wrong[k] > 0) begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (expected %b, got %b)",
                 k, length[k], wrong[k], compared[k], first_cycle[k], first_expected[k], first_seen[k]);
        failures++;
      end else if (invert[k]) begin
        $display("PASS  chain %0d: %0d flops, inverting, %0d bits compared", k, length[k], compared[k]);
      end else begin
        $display("PASS  chain %0d: %0d flops, %0d bits compared", k, length[k], compared[k]);
      end
    end
    $display("%0d cycles shifted, %0d chains failed", cycles, failures);
    if (failures == 0) begin
      $display("SIMULATION PASS");
    end else begin
      $display("SIMULATION FAIL");
    end
    $finish;
  end

endmodule
