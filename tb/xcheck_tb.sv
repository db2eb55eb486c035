// Four-state check that no control output of vcb is unknown after reset,
// and no data output while its valid is high. A first part resets all four
// domains together and offers a little traffic; a second part loads every
// interface and then resets each domain alone, at the specification's
// minimum reset length, checking that each interface works again after it.
`timescale 1ns / 1ps

module vcb_xcheck_tb;

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic clk_ing = 0;
  logic clk_dl = 0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_ing_n;
  logic rst_dl_n;

  logic [3:0] ing_valid = 0;
  logic [15:0] ing_data [4] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
  wire [3:0] ing_ready;
  wire [31:0] dl_data;
  wire dl_valid;
  wire dl_sof;
  logic dl_ready = 1;
  logic [11:0] awaddr = 0;
  logic awvalid = 0;
  wire awready;
  logic [31:0] wdata = 0;
  logic [3:0] wstrb = 0;
  logic wvalid = 0;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  logic bready = 1;
  logic [11:0] araddr = 0;
  logic arvalid = 0;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  logic rready = 1;
  wire irq;
  logic [127:0] cmp_data = 0;
  logic [15:0] cmp_check = 0;
  logic cmp_valid = 0;
  logic cmp_last = 0;
  wire cmp_ready;
  wire [127:0] mmc_data;
  wire [15:0] mmc_check;
  wire mmc_valid;
  wire mmc_last;
  logic mmc_ready = 1;
  wire [7:0] scan_out;

  vcb dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_ing       (clk_ing),
    .clk_dl        (clk_dl),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_ing_n     (rst_ing_n),
    .rst_dl_n      (rst_dl_n),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_data     (ing_data[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_data     (ing_data[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_data     (ing_data[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_data     (ing_data[3]),
    .dl_data       (dl_data),
    .dl_valid      (dl_valid),
    .dl_sof        (dl_sof),
    .dl_ready      (dl_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .cmp_data      (cmp_data),
    .cmp_check     (cmp_check),
    .cmp_valid     (cmp_valid),
    .cmp_last      (cmp_last),
    .cmp_ready     (cmp_ready),
    .mmc_data      (mmc_data),
    .mmc_check     (mmc_check),
    .mmc_valid     (mmc_valid),
    .mmc_last      (mmc_last),
    .mmc_ready     (mmc_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

`ifdef NETLIST
  // Clock-to-Q delays of the netlist's flops
  initial begin
    `include "flop_delays.vh"
  end

`endif
  // Clocks at their periods, clk_cfg on every second rising edge of clk_core
  always #4.1665 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg = ~clk_cfg;
  initial begin
    #1.37;
    forever #5.0 clk_ing = ~clk_ing;
  end
  initial begin
    #3.71;
    forever #10.0 clk_dl = ~clk_dl;
  end

  // The second part's load is on; the address of the AXI read under way
  logic load = 0;
  logic [11:0] read_address = 0;
  logic [11:0] answered = 0;

  // Each domain is judged from its second clock edge in reset on
  int core_edges = 0;
  int cfg_edges = 0;
  int ing_edges = 0;
  int dl_edges = 0;
  int errors = 0;
  int words = 0;
  int responses = 0;
  int halfwords = 0;

  // The run stops at the 20th unknown: a netlist full of unknowns simulates
  // slowly
  task automatic unknown(string name);
    errors++;
    $display("error: %s is unknown at %0.3f ns", name, $realtime);
    if (errors >= 20) begin
      $display("XCHECK FAIL: stopped at 20 unknown outputs");
      $finish;
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n || core_edges > 0) core_edges++;
    if (core_edges >= 2) begin
      if ($isunknown(cmp_ready)) unknown("cmp_ready");
      if ($isunknown(mmc_valid)) unknown("mmc_valid");
      if ($isunknown(mmc_last)) unknown("mmc_last");
      if (mmc_valid === 1'b1 && ($isunknown(mmc_data) || $isunknown(mmc_check))) unknown($sformatf("mmc_data or mmc_check (%h, %h) while mmc_valid", mmc_data, mmc_check));
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n || cfg_edges > 0) cfg_edges++;
    if (cfg_edges >= 2) begin
      if ($isunknown(awready)) unknown("s_axi_awready");
      if ($isunknown(wready)) unknown("s_axi_wready");
      if ($isunknown(bvalid)) unknown("s_axi_bvalid");
      if ($isunknown(arready)) unknown("s_axi_arready");
      if ($isunknown(rvalid)) unknown("s_axi_rvalid");
      if ($isunknown(irq)) unknown("irq");
      if (rvalid === 1'b1 && ($isunknown(rdata) || $isunknown(rresp))) unknown($sformatf("s_axi_rdata or s_axi_rresp (%h, %b) of 0x%03h", rdata, rresp, answered));
      if (bvalid === 1'b1 && $isunknown(bresp)) unknown("s_axi_bresp");
    end
  end

  always @(posedge clk_ing) begin
    if (!rst_ing_n || ing_edges > 0) ing_edges++;
    if (ing_edges >= 2)
      for (int p = 0; p < 4; p++) if ($isunknown(ing_ready[p])) unknown($sformatf("ing%0d_ready", p));
  end

  always @(posedge clk_dl) begin
    if (!rst_dl_n || dl_edges > 0) dl_edges++;
    if (dl_edges >= 2) begin
      if ($isunknown(dl_valid)) unknown("dl_valid");
      if ($isunknown(dl_sof)) unknown("dl_sof");
      if (dl_valid === 1'b1 && $isunknown(dl_data)) unknown("dl_data while dl_valid");
    end
    if (dl_valid === 1'b1) words++;
  end

  // Activity, so that a block that never starts can't pass
  always @(posedge clk_cfg) if (bvalid === 1'b1 || rvalid === 1'b1) responses++;
  always @(posedge clk_ing) if (!load && ing_valid[0] && ing_ready[0] === 1'b1) halfwords++;

  logic [15:0] packet [6] = '{16'h0001, 16'hC000, 16'h0005, 16'h1122, 16'h3344, 16'h5566};

  // Second part. Instruments: each port sends 12-byte packets with its own
  // APID, 30 cycles apart, so that each packet's cell is closed by the flush
  // timeout and short frames become eligible within a microsecond. An ingress
  // reset resets the instruments too, which then start again with a header;
  // a core reset does not, and the instrument goes on where it was when
  // ingN_ready rises again (the specification's section on what each reset
  // does alone).
  localparam int GAP = 30;
  logic [3:0] took = 0;
  int word [4] = '{0, 0, 0, 0};
  int gap [4] = '{0, 0, 0, 0};
  int taken [4] = '{0, 0, 0, 0};
  int mmc_beats = 0;
  int reads = 0;
  logic [15:0] lfsr = 16'hACE1;

  function automatic logic [15:0] load_word(int p, int w);
    case (w)
      0: return 16'h0010 + 16'(p);
      1: return 16'hC000;
      2: return 16'h0005;
      default: return 16'(p * 16'h1111 + w);
    endcase
  endfunction

  function automatic int total_taken();
    return taken[0] + taken[1] + taken[2] + taken[3];
  endfunction

  always @(posedge clk_ing)
    for (int p = 0; p < 4; p++) begin
      took[p] = load && ing_valid[p] && ing_ready[p] === 1'b1;
      if (took[p]) taken[p]++;
    end

  always @(negedge clk_ing)
    if (load)
      for (int p = 0; p < 4; p++) begin
        if (!rst_ing_n) begin
          word[p] = 0;
          gap[p] = 0;
          ing_valid[p] = 0;
        end else begin
          if (took[p]) begin
            word[p] = (word[p] + 1) % 6;
            if (word[p] == 0) gap[p] = GAP;
          end
          if (gap[p] > 0) gap[p]--;
          ing_valid[p] = gap[p] == 0;
          ing_data[p] = load_word(p, word[p]);
        end
      end

  // The memory controller takes beats at random; the downlink takes every
  // word. Frames of a channel (not VCID 63) and their words are counted.
  int frames = 0;
  int frame_words = 0;
  logic channel_frame = 0;
  always @(negedge clk_core)
    if (load) lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always @(posedge clk_dl)
    if (load && dl_valid === 1'b1 && dl_ready) begin
      if (dl_sof === 1'b1) channel_frame = dl_data[21:16] !== 6'd63;
      if (dl_sof === 1'b1 && channel_frame) frames++;
      if (channel_frame) frame_words++;
    end

  // Pass-through: beats in packets of four, each held until taken
  logic cmp_took = 0;
  int beat = 0;
  always @(posedge clk_core) begin
    cmp_took = load && cmp_valid && cmp_ready === 1'b1;
    if (load && mmc_valid === 1'b1 && mmc_ready) mmc_beats++;
  end

  always @(negedge clk_core)
    if (load) begin
      if (cmp_took) beat++;
      cmp_valid = 1;
      cmp_data = {4{32'(beat * 32'h01010101)}};
      cmp_check = 16'(beat);
      cmp_last = beat % 4 == 3;
      mmc_ready = lfsr[1] | lfsr[5];
    end

  // AXI: reads of every address of the map in turn, and now and then a write
  // of FRAME_TIMEOUT (100 cycles), FLUSH_TIMEOUT (20) or SCID, so that short
  // frames leave soon, again after a configuration reset; a configuration
  // reset resets this master too
  logic ar_took = 0;
  logic aw_took = 0;
  logic w_took = 0;
  int idle = 0;
  always @(posedge clk_cfg) begin
    ar_took = arvalid && arready === 1'b1;
    aw_took = awvalid && awready === 1'b1;
    w_took = wvalid && wready === 1'b1;
    if (load && rvalid === 1'b1) reads++;
  end

  always @(negedge clk_cfg)
    if (load) begin
      if (!rst_cfg_n) begin
        arvalid = 0;
        awvalid = 0;
        wvalid = 0;
        idle = 0;
      end else begin
        if (ar_took) begin
          arvalid = 0;
          answered = read_address;
          read_address = (read_address + 12'h004) & 12'h1FC;
        end
        if (aw_took) awvalid = 0;
        if (w_took) wvalid = 0;
        idle++;
        if (idle % 4 == 0 && !arvalid) begin
          araddr = read_address;
          arvalid = 1;
        end
        if (idle % 16 == 0 && !awvalid && !wvalid) begin
          awaddr = idle % 48 == 0 ? 12'h010 : idle % 48 == 16 ? 12'h014 : 12'h008;
          wdata = idle % 48 == 0 ? 32'd100 : idle % 48 == 16 ? 32'd20 : 32'h5A;
          wstrb = 4'hF;
          awvalid = 1;
          wvalid = 1;
        end
      end
    end

  // One reset alone, at the minimum length, in mid-traffic; then every
  // interface must work again within 2.5 us (after the initialization
  // sweep, 4.27 us, for a core reset)
  task automatic reset_alone(string name);
    int before_taken [4];
    int before_words;
    int before_reads;
    int before_beats;
    int before_frames;
    if (name == "rst_ing_n") begin
      // In the body of port 0's packet, so that the packer pads it
      @(posedge clk_ing);
      while (!(word[0] == 4 && ing_valid[0])) @(posedge clk_ing);
      #2.0;
    end else begin
      @(negedge clk_dl);
      #0.3;
    end
    if (name == "rst_ing_n") rst_ing_n = 0;
    else if (name == "rst_dl_n") rst_dl_n = 0;
    else if (name == "rst_cfg_n") rst_cfg_n = 0;
    else rst_core_n = 0;
    #100.0;
    rst_ing_n = 1;
    rst_dl_n = 1;
    rst_cfg_n = 1;
    rst_core_n = 1;
    for (int p = 0; p < 4; p++) before_taken[p] = taken[p];
    before_words = words;
    before_reads = reads;
    before_beats = mmc_beats;
    before_frames = frames;
    if (name == "rst_core_n") #4270.0;
    #2500.0;
    $display("after %s alone: %0d, %0d, %0d and %0d halfwords taken, %0d downlink words, %0d channel frames, %0d reads, %0d pass-through beats",
             name, taken[0] - before_taken[0], taken[1] - before_taken[1], taken[2] - before_taken[2],
             taken[3] - before_taken[3], words - before_words, frames - before_frames, reads - before_reads,
             mmc_beats - before_beats);
    for (int p = 0; p < 4; p++)
      if (taken[p] - before_taken[p] < 6) begin
        $display("error: port %0d took %0d halfwords in the 2.5 us after %s alone", p, taken[p] - before_taken[p], name);
        errors++;
      end
    if (words == before_words || reads == before_reads || mmc_beats == before_beats) begin
      $display("error: after %s alone: %0d downlink words, %0d reads, %0d pass-through beats", name,
               words - before_words, reads - before_reads, mmc_beats - before_beats);
      errors++;
    end
  endtask

  // Hold every reset, release them, then offer a little traffic on each interface
  initial begin
    #1.0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_ing_n = 0;
    rst_dl_n = 0;
    #200.0;
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_ing_n = 1;
    rst_dl_n = 1;

    // A read and a write
    @(negedge clk_cfg);
    araddr = 12'h024;
    arvalid = 1;
    awaddr = 12'h008;
    wdata = 32'h5A;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    repeat (20) @(negedge clk_cfg);
    arvalid = 0;
    awvalid = 0;
    wvalid = 0;

    // Pass-through beats
    @(negedge clk_core);
    cmp_valid = 1;
    cmp_data = {4{32'hC0FFEE01}};
    repeat (8) @(negedge clk_core);
    cmp_valid = 0;

    // One 12-byte packet on port 0 once the sweep is over
    #6000.0;
    @(negedge clk_ing);
    ing_valid[0] = 1;
    foreach (packet[i]) begin
      ing_data[0] = packet[i];
      while (ing_ready[0] !== 1'b1) @(negedge clk_ing);
      @(negedge clk_ing);
    end
    ing_valid[0] = 0;

    #500.0;
    $display("%0d downlink words offered, %0d AXI responses, %0d halfwords taken", words, responses, halfwords);
    if (!(words > 0 && responses > 0 && halfwords == 6)) begin
      $display("error: too little activity after the first reset");
      errors++;
    end

    // Second part: load on every interface, then each reset alone
    read_address = 12'h000;
    load = 1;
    #2000.0;
    reset_alone("rst_ing_n");
    reset_alone("rst_cfg_n");
    // A whole channel frame on the downlink (its data read from the banks),
    // then the downlink reset
    for (int i = 0; i < 2000 && frame_words < 259; i++) #10.0;
    if (frame_words < 259) begin
      $display("error: no whole channel frame on the downlink within 20 us (%0d words)", frame_words);
      errors++;
    end
    reset_alone("rst_dl_n");
    reset_alone("rst_core_n");
    $display("%0d halfwords taken under load, %0d channel frames, %0d pass-through beats, %0d reads", total_taken(), frames,
             mmc_beats, reads);

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown outputs or missing activity", errors);
    $finish;
  end

endmodule
