// Top-level testbench of the virtual-channel buffer
`timescale 1ns / 1ps

module vcb_tb;

  import vcb_tb_pkg::*;
  import vcb_pkg::NUM_VC;
  import vcb_pkg::VC_PER_PORT;
  import vcb_pkg::VC_CELL_LIMIT;
  import vcb_pkg::NUM_CELLS;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic clk_ing = 0;
  logic clk_dl = 0;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic rst_ing_n = 1;
  logic rst_dl_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  real core_period = 8.333;
  realtime reset_length = 100.0;
  realtime core_release_time = 0;
  realtime watchdog_time = 0;
  longint core_cycles = 0;
  bit checking = 0;

  // Ports
  logic [3:0] ing_valid;
  wire [3:0] ing_ready;
  logic [15:0] ing_data [4];
  wire [31:0] dl_data;
  wire dl_valid;
  wire dl_sof;
  logic dl_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire irq;
  logic [127:0] cmp_data;
  logic [15:0] cmp_check;
  logic cmp_valid;
  logic cmp_last;
  wire cmp_ready;
  wire [127:0] mmc_data;
  wire [15:0] mmc_check;
  wire mmc_valid;
  wire mmc_last;
  logic mmc_ready;

  vcb dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_ing        (clk_ing),
    .clk_dl         (clk_dl),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_ing_n      (rst_ing_n),
    .rst_dl_n       (rst_dl_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_data      (ing_data[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_data      (ing_data[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_data      (ing_data[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_data      (ing_data[3]),
    .dl_data        (dl_data),
    .dl_valid       (dl_valid),
    .dl_sof         (dl_sof),
    .dl_ready       (dl_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .cmp_data       (cmp_data),
    .cmp_check      (cmp_check),
    .cmp_valid      (cmp_valid),
    .cmp_last       (cmp_last),
    .cmp_ready      (cmp_ready),
    .mmc_data       (mmc_data),
    .mmc_check      (mmc_check),
    .mmc_valid      (mmc_valid),
    .mmc_last       (mmc_last),
    .mmc_ready      (mmc_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Models around the block
  for (genvar p = 0; p < 4; p++) begin : g_ing
    tb_instrument #(.PORT(p)) u_ing (
      .clk        (clk_ing),
      .rst_n      (rst_ing_n),
      .rst_core_n (rst_core_n),
      .ready      (ing_ready[p]),
      .valid      (ing_valid[p]),
      .data       (ing_data[p])
    );
  end

  tb_downlink u_dl (
    .clk        (clk_dl),
    .rst_n      (rst_dl_n),
    .rst_core_n (rst_core_n),
    .data       (dl_data),
    .valid      (dl_valid),
    .sof        (dl_sof),
    .ready      (dl_ready)
  );

  tb_axi_master u_axi (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  tb_pass_through u_pt (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cmp_data  (cmp_data),
    .cmp_check (cmp_check),
    .cmp_valid (cmp_valid),
    .cmp_last  (cmp_last),
    .cmp_ready (cmp_ready),
    .mmc_data  (mmc_data),
    .mmc_check (mmc_check),
    .mmc_valid (mmc_valid),
    .mmc_last  (mmc_last),
    .mmc_ready (mmc_ready)
  );

  // Clock generation. clk_cfg toggles in the same step as the rising edge of
  // clk_core, so both domains see one edge and no race.
  initial begin
    realtime half;
    realtime start;
    longint edges = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    half = core_period / 2.0;
    start = $realtime;
    forever begin
      edges++;
      #(start + edges * half - $realtime);
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_cfg = ~clk_cfg;
        core_cycles++;
      end
    end
  end

  initial begin
    int jitter;
    #1.37;
    forever begin
      jitter = $urandom_range(40);
      #(5.0 + (jitter - 20) * 0.001);
      clk_ing = ~clk_ing;
    end
  end

  initial begin
    int jitter;
    #3.71;
    forever begin
      jitter = $urandom_range(60);
      #(10.0 + (jitter - 30) * 0.001);
      clk_dl = ~clk_dl;
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (watchdog_time > 0 && $realtime > watchdog_time) fail("watchdog: the run did not finish in time");
  end

  // Ingress ports while the logic behind them is in reset, and their recovery
  realtime ing_deadline = 0;
  logic [3:0] ing_seen_ready = 0;
  always @(posedge clk_ing) begin
    if (checking && $realtime != ing_fall && $realtime != core_fall) begin
      for (int p = 0; p < 4; p++) begin
        if (ing_ready[p] && !rst_ing_n) fail($sformatf("ing%0d_ready high during ingress reset", p));
        if (ing_ready[p] && !rst_core_n) fail($sformatf("ing%0d_ready high during core reset", p));
        if (ing_ready[p] && rst_core_n && $realtime < core_release_time + 512 * core_period)
          fail($sformatf("ing%0d_ready high %0.1f ns after core reset, inside the initialization sweep", p,
                         $realtime - core_release_time));
      end
    end
    if (!rst_core_n) ing_deadline = $realtime + 5000.0 + 10.0;
    else if (!rst_ing_n && ing_deadline < $realtime + 12 * 10.0 + 10.0) ing_deadline = $realtime + 12 * 10.0 + 10.0;
    if (!rst_core_n || !rst_ing_n) ing_seen_ready = 0;
    else ing_seen_ready = ing_seen_ready | ing_ready;
    if (checking && rst_core_n && rst_ing_n && ing_seen_ready != 4'hF && $realtime > ing_deadline)
      fail($sformatf("ingN_ready did not rise after reset (ports seen ready: %b)", ing_seen_ready));
  end

  // Interrupt stays low while nothing is expected to raise it, and in configuration reset
  bit irq_quiet = 0;
  always @(posedge clk_cfg) begin
    if (irq_quiet && irq) fail("irq raised with no event expected");
    if (checking && !rst_cfg_n && $realtime != cfg_fall && irq) fail("irq high during configuration reset");
  end

  // Register access

  bit axi_delays = 0;

  function automatic int axi_delay();
    return axi_delays ? int'($urandom_range(63)) : 0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8 * b +: 8] = value[8 * b +: 8];
    return result;
  endfunction

  // Keep the bench's copy of the mapping and header registers
  task automatic shadow_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe);
    int a = addr & 12'hFFC;
    if (a == A_SCID) history_add(scid_value, scid_time, merge(scid_value[$], value, strobe) & 32'hFF);
    if (a == A_INSERT_ZONE) history_add(zone_value, zone_time, merge(zone_value[$], value, strobe) & 32'hFFFF);
    if (a >= A_APID_ENTRY && a < A_APID_ENTRY + 64)
      apid_entry[(a - A_APID_ENTRY) / 16][((a - A_APID_ENTRY) % 16) / 4] =
        merge(apid_entry[(a - A_APID_ENTRY) / 16][((a - A_APID_ENTRY) % 16) / 4], value, strobe);
    if (a >= A_PORT_CONFIG && a < A_PORT_CONFIG + 16)
      port_config[(a - A_PORT_CONFIG) / 4] = merge(port_config[(a - A_PORT_CONFIG) / 4], value, strobe);
    if (a >= A_VC_CONFIG && a < A_VC_CONFIG + 4 * NUM_VC)
      vc_config[(a - A_VC_CONFIG) / 4] = merge(vc_config[(a - A_VC_CONFIG) / 4], value, strobe);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hF);
    logic [1:0] result;
    u_axi.write(addr, value, strobe, axi_delay(), result);
    if (result != 2'b00) fail($sformatf("write of 0x%03x answered 0x%0x", addr, result));
    shadow_write(addr, value, strobe);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic [1:0] result;
    u_axi.read(addr, axi_delay(), value, result);
    if (result != 2'b00) fail($sformatf("read of 0x%03x answered 0x%0x", addr, result));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", what, addr, got, value));
  endtask

  task automatic reg_expect_range(logic [11:0] addr, longint low, longint high, string what);
    logic [31:0] got;
    if (low < 0) low = 0;
    reg_read(addr, got);
    if (longint'(got) < low || longint'(got) > high)
      fail($sformatf("%s (0x%03x) reads %0d, expected %0d to %0d", what, addr, got, low, high));
  endtask

  // Waiting

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sweep();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
      if (polls > 100) fail("initialization sweep does not end");
      if (status[0]) core_wait(40);
    end while (status[0]);
    if ($realtime < core_release_time + 512 * core_period)
      fail($sformatf("STATUS shows the sweep ended %0.1f ns after core reset", $realtime - core_release_time));
  endtask

  task automatic wait_instruments_idle(int limit_us = 400);
    realtime limit = $realtime + limit_us * 1000.0;
    for (int p = 0; p < 4; p++) ing_enable[p] = 0;
    while (ing_busy[0] || ing_busy[1] || ing_busy[2] || ing_busy[3] ||
           ing_plan[0].size() + ing_plan[1].size() + ing_plan[2].size() + ing_plan[3].size() > 0) begin
      @(posedge clk_ing);
      if ($realtime > limit) fail("instruments cannot finish their packets");
    end
  endtask

  // Port p has just taken halfword k of a packet
  task automatic wait_halfword(int port, int k);
    longint taken_before;
    realtime limit = $realtime + 200000.0;
    forever begin
      taken_before = ing_halfwords[port];
      @(posedge clk_ing);
      #0.1;
      if (ing_halfwords[port] != taken_before && ing_index[port] == k + 1) break;
      if ($realtime > limit) fail($sformatf("port %0d never reached halfword %0d of a packet", port, k));
    end
  endtask

  // Port p has just taken the last halfword of a packet
  task automatic wait_packet_end(int port);
    longint taken_before;
    realtime limit = $realtime + 200000.0;
    forever begin
      taken_before = ing_halfwords[port];
      @(posedge clk_ing);
      #0.1;
      if (ing_halfwords[port] != taken_before && ing_index[port] == 0) break;
      if ($realtime > limit) fail($sformatf("port %0d never finished a packet", port));
    end
  endtask

  // Wait until every packet that must arrive has arrived
  task automatic drain(int limit_us = 400);
    realtime limit = $realtime + limit_us * 1000.0;
    wait_instruments_idle(limit_us);
    dl_ready_percent = 100;
    reg_write(A_FLUSH_TIMEOUT, 100);
    reg_write(A_FRAME_TIMEOUT, 400);
    while (outstanding_intact() > 0) begin
      core_wait(200);
      if ($realtime > limit) begin
        for (int v = 0; v < NUM_VC; v++)
          if (expected[v].size() > 0)
            $display("error: channel %0d still owes %0d packets, first %s sent at %0.1f ns", v,
                     expected[v].size(), packet_text(expected[v][0]), expected[v][0].start_time);
        fail("packets not delivered");
      end
    end
    // Quiet for over a microsecond, so counters read exact
    core_wait(1400);
  endtask

  // Resets

  task automatic all_resets(realtime length, bit staggered = 0);
    note("all resets");
    core_fall = $realtime;
    cfg_fall = $realtime;
    ing_fall = $realtime;
    dl_fall = $realtime;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_ing_n = 0;
    rst_dl_n = 0;
    all_may_lose();
    for (int p = 0; p < 4; p++) ing_core_quiet[p] = 1;
    counters_cleared(0);
    shadow_reset();
    history_add(scid_value, scid_time, 0);
    history_add(zone_value, zone_time, 0);
    #(length);
    if (staggered) begin
      int order [4] = '{0, 1, 2, 3};
      order.shuffle();
      note($sformatf("resets released in the order %0d %0d %0d %0d (0 core, 1 configuration, 2 ingress, 3 downlink)",
                     order[0], order[1], order[2], order[3]));
      foreach (order[i]) begin
        case (order[i])
          0: begin
            rst_core_n = 1;
            core_release_time = $realtime;
          end
          1: rst_cfg_n = 1;
          2: rst_ing_n = 1;
          default: rst_dl_n = 1;
        endcase
        #(7.3 + $urandom_range(12));
      end
    end else begin
      rst_core_n = 1;
      rst_cfg_n = 1;
      rst_ing_n = 1;
      rst_dl_n = 1;
      core_release_time = $realtime;
    end
  endtask

  task automatic core_reset();
    note("core reset");
    core_fall = $realtime;
    rst_core_n = 0;
    all_may_lose();
    for (int p = 0; p < 4; p++) ing_core_quiet[p] = 1;
    counters_cleared(0);
    #(reset_length);
    rst_core_n = 1;
    core_release_time = $realtime;
  endtask

  int ingress_resets = 0;

  task automatic ingress_reset();
    note("ingress reset");
    ing_fall = $realtime;
    rst_ing_n = 0;
    ingress_resets++;
    for (int p = 0; p < 4; p++) recent_may_cut(p, ing_halfwords[p] - 24);
    #(reset_length);
    rst_ing_n = 1;
  endtask

  task automatic downlink_reset();
    note("downlink reset");
    dl_fall = $realtime;
    rst_dl_n = 0;
    #(reset_length);
    rst_dl_n = 1;
  endtask

  realtime config_release_time = 0;

  task automatic config_reset();
    note("configuration reset");
    cfg_fall = $realtime;
    rst_cfg_n = 0;
    counters_cleared(1);
    shadow_reset();
    history_add(scid_value, scid_time, 0);
    history_add(zone_value, zone_time, 0);
    #(reset_length);
    rst_cfg_n = 1;
    config_release_time = $realtime;
  endtask

  // Run setup and checks

  // With scrub_off the scrubber is stopped before the sweep ends, so its walk
  // has not left the first word when it is turned on
  task automatic begin_run(int watchdog_us, bit scrub_off = 0);
    watchdog_time = $realtime + watchdog_us * 1000.0;
    shadow_reset();
    scoreboard_reset();
    instruments_reset();
    downlink_stats_reset();
    scrub_meetings = 0;
    short_last_reads = 0;
    #2.2;
    all_resets(reset_length);
    checking = 1;
    monitors_on = 1;
    if (scrub_off) reg_write(A_CTRL, 0);
    wait_sweep();
  endtask

  // Every local channel of a port gets its own APID: 16p+1+i goes to local channel i
  task automatic simple_mapping();
    for (int p = 0; p < 4; p++) begin
      ing_apids[p].delete();
      for (int i = 0; i < VC_PER_PORT; i++) begin
        reg_write(A_APID_ENTRY + 16 * p + 4 * i, 32'h8000_0000 | (i << 16) | (16 * p + 1 + i));
        ing_apids[p].push_back(16 * p + 1 + i);
      end
    end
  endtask

  // Counters against what the bench saw since they were last cleared
  task automatic check_counters();
    int slack = clear_in_flight ? 4 : 0;
    for (int p = 0; p < 4; p++) begin
      reg_expect_range(A_PORT_PACKETS + 4 * p, intact_since[p] + truncated_since[p], pushed_since[p] + slack,
                       $sformatf("PORT_PACKETS[%0d]", p));
      reg_expect(A_PORT_DROPPED + 4 * p, dropped_since[p], $sformatf("PORT_DROPPED[%0d]", p));
      reg_expect(A_PORT_TRUNCATED + 4 * p, truncated_since[p], $sformatf("PORT_TRUNCATED[%0d]", p));
    end
    for (int v = 0; v < NUM_VC; v++)
      reg_expect_range(A_VC_FRAMES + 4 * v, frames_since[v] - (clear_in_flight ? 1 : 0),
                       frames_since[v] + lost_frames_since, $sformatf("VC_FRAMES[%0d]", v));
    reg_expect_range(A_IDLE_FRAMES, idle_since - (clear_in_flight ? 1 : 0), idle_since + 2 + lost_frames_since,
                     "IDLE_FRAMES");
    reg_expect(A_BAD_FRAMES, bad_since, "BAD_FRAMES");
  endtask

  task automatic check_clean();
    reg_expect(A_ECC_CORRECTED, 0, "ECC_CORRECTED");
    reg_expect(A_ECC_UNCORRECTABLE, 0, "ECC_UNCORRECTABLE");
    reg_expect(A_BAD_FRAMES, 0, "BAD_FRAMES");
  endtask

  // Every counter reads 0 right after a reset that clears them. Idle frames go on
  // when the core is not in reset, so one may have been counted since.
  task automatic check_counters_zero(string when, int idle_frames = 0);
    for (int p = 0; p < 4; p++) begin
      reg_expect(A_PORT_PACKETS + 4 * p, 0, {"PORT_PACKETS ", when});
      reg_expect(A_PORT_DROPPED + 4 * p, 0, {"PORT_DROPPED ", when});
      reg_expect(A_PORT_TRUNCATED + 4 * p, 0, {"PORT_TRUNCATED ", when});
    end
    for (int v = 0; v < NUM_VC; v++) reg_expect(A_VC_FRAMES + 4 * v, 0, {"VC_FRAMES ", when});
    reg_expect_range(A_IDLE_FRAMES, 0, idle_frames, {"IDLE_FRAMES ", when});
    reg_expect(A_ECC_CORRECTED, 0, {"ECC_CORRECTED ", when});
    reg_expect(A_ECC_UNCORRECTABLE, 0, {"ECC_UNCORRECTABLE ", when});
    reg_expect(A_BAD_FRAMES, 0, {"BAD_FRAMES ", when});
    reg_expect(A_SCRUB_PASSES, 0, {"SCRUB_PASSES ", when});
  endtask

  task automatic end_run();
    string frames = "";
    if (delivered.sum() == 0 || frames_data.sum() == 0) fail("the run delivered no packet");
    if (frames_bad_allowed != 0)
      fail($sformatf("%0d expected frames with inverted CRC never came", frames_bad_allowed));
    if (failed) return;
    for (int v = 0; v < NUM_VC; v++) frames = {frames, $sformatf(" %0d", frames_data[v])};
    $display("run %s: %0d packets delivered (%0d cut), %0d idle packets; data frames by channel%s; %0d idle frames",
             test_name, delivered.sum(), truncated_seen.sum(), idle_packets_seen, frames, frames_idle);
    tests_passed++;
  endtask

  // Next test of the same run. The monitors are off for two downlink cycles,
  // so that every model enters the resets of begin_run as it does at time 0,
  // and the knobs that a test may leave set go back to their defaults.
  task automatic restart();
    monitors_on = 0;
    checking = 0;
    irq_quiet = 0;
    axi_delays = 0;
    dl_ready_percent = 100;
    dl_hold = 0;
    gap_budget = 0;
    window_open = 0;
    frames_bad_allowed = 0;
    damaged_words_allowed = 0;
    damaged_words_seen = 0;
    idle_packets_seen = 0;
    repeat (2) @(posedge clk_dl);
  endtask

  // Frames of each channel in the log from an index, with payload in cells
  task automatic frame_summary(int from, int upto, string label);
    int count [64];
    real payload [64];
    string line = "";
    for (int v = 0; v < 64; v++) begin
      count[v] = 0;
      payload[v] = 0;
    end
    for (int i = from; i < upto; i++) begin
      count[log_channel[i]]++;
      payload[log_channel[i]] += log_payload[i] / 64.0;
    end
    for (int v = 0; v < NUM_VC; v++)
      if (count[v] > 0)
        line = {line, $sformatf(" VC%0d %0d frames %0.2f cells/frame;", v, count[v], payload[v] / count[v])};
    if (count[IDLE_VC] > 0) line = {line, $sformatf(" idle %0d frames;", count[IDLE_VC])};
    line = {line, " order"};
    for (int i = from; i < upto; i++) line = {line, $sformatf(" %0d", log_channel[i])};
    $display("%s:%s", label, line);
  endtask

  // Reset values of every register the bench can write
  task automatic check_reset_values(string when);
    reg_expect(A_VERSION, VERSION_VALUE, {"VERSION ", when});
    reg_expect(A_CTRL, 32'h1, {"CTRL ", when});
    reg_expect(A_SCID, 0, {"SCID ", when});
    reg_expect(A_INSERT_ZONE, 0, {"INSERT_ZONE ", when});
    reg_expect(A_FRAME_TIMEOUT, 32'h1_0000, {"FRAME_TIMEOUT ", when});
    reg_expect(A_FLUSH_TIMEOUT, 32'h1000, {"FLUSH_TIMEOUT ", when});
    reg_expect(A_IRQ_STATUS, 0, {"IRQ_STATUS ", when});
    reg_expect(A_IRQ_ENABLE, 0, {"IRQ_ENABLE ", when});
    reg_expect(A_ERR_INJECT, 0, {"ERR_INJECT ", when});
    for (int v = 0; v < NUM_VC; v++) reg_expect(A_VC_CONFIG + 4 * v, 32'h1000, $sformatf("VC_CONFIG[%0d] %s", v, when));
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 4; e++)
        reg_expect(A_APID_ENTRY + 16 * p + 4 * e, 0, $sformatf("APID_ENTRY[%0d][%0d] %s", p, e, when));
      reg_expect(A_PORT_CONFIG + 4 * p, 0, $sformatf("PORT_CONFIG[%0d] %s", p, when));
    end
  endtask

  // Sustained workload: all ports at full rate, scrubbing on
  task automatic test_workload();
    int start;
    begin_run(1500);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    simple_mapping();
    for (int p = 0; p < 4; p++) begin
      ing_min_length[p] = 7;
      ing_max_length[p] = 600;
      ing_long_percent[p] = 5;
      ing_enable[p] = 1;
    end
    u_pt.send_percent = 100;

    // Warm-up, then a window of 22 frame times
    while (frames_data.sum() < 3) core_wait(100);
    start = log_channel.size();
    window_open = 1;
    while (window_cycles < 22 * DL_WORDS) @(posedge clk_dl);
    window_open = 0;
    core_wait(1400);
    $display("FIGURE dl_cycles %0d", window_cycles);
    $display("FIGURE dl_words %0d", window_words);
    frame_summary(start, log_channel.size(), "workload window");
    note($sformatf("window: %0d cycles with dl_ready, %0d data words, %0d idle-fill words, %0d idle-frame words",
                   window_cycles, window_words, window_fill_words, window_idle_frame_words));

    u_pt.send_percent = 0;
    drain();
    if (u_pt.sent != u_pt.received) fail($sformatf("pass-through took %0d beats, delivered %0d", u_pt.sent, u_pt.received));
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  // One 1,024-byte packet on each chosen port, then nothing: each channel sends
  // one full frame with the first-header pointer 0, and idle frames follow
  task automatic one_frame(logic [3:0] ports);
    int frames_before [NUM_VC];
    int channel [4];
    realtime limit = $realtime + 8 * DL_WORDS * 20.0;
    for (int v = 0; v < NUM_VC; v++) frames_before[v] = frames_data[v];
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) continue;
      channel[p] = map_channel(p, 64 * p + 5 + 3);
      ing_plan[p].push_back(make_packet(p, 64 * p + 5 + 3, 1024, 500 + p));
    end
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) continue;
      while (frames_data[channel[p]] == frames_before[channel[p]]) begin
        core_wait(50);
        if ($realtime > limit) fail($sformatf("channel %0d did not send its one frame", channel[p]));
      end
    end
    core_wait(3 * 622);
    for (int p = 0; p < 4; p++)
      if (ports[p] && frames_data[channel[p]] != frames_before[channel[p]] + 1)
        fail($sformatf("channel %0d holding one frame sent %0d frames", channel[p],
                       frames_data[channel[p]] - frames_before[channel[p]]));
    if (log_channel[log_channel.size() - 1] != IDLE_VC) fail("no idle frame after the last queued frame");
  endtask

  // Packet lengths, odd lengths and the APID table
  task automatic test_packets();
    int lengths [3] = '{7, 11, 13};
    int long_lengths [6] = '{1324, 1300, 1800, 2600, 1500, 777};
    begin_run(1200);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    reg_write(A_FRAME_TIMEOUT, 1500);
    reg_write(A_FLUSH_TIMEOUT, 300);
    for (int p = 0; p < 4; p++) begin
      int base = 64 * p + 5;
      // Entry 0 wins over the same APID in entry 3, entry 2 is not valid, indexes wrap
      reg_write(A_APID_ENTRY + 16 * p + 0, 32'h8003_0000 | base);
      reg_write(A_APID_ENTRY + 16 * p + 4, 32'h8002_0000 | (base + 3));
      reg_write(A_APID_ENTRY + 16 * p + 8, 32'h0001_0000 | (base + 6));
      reg_write(A_APID_ENTRY + 16 * p + 12, 32'h8000_0000 | base);
      reg_write(A_PORT_CONFIG + 4 * p, p % 2);
      ing_apids[p].delete();
      for (int i = 0; i < 4; i++) ing_apids[p].push_back(base + 3 * i);
      ing_min_length[p] = 7;
      ing_max_length[p] = 250;
      ing_long_percent[p] = 3;
      ing_rate[p] = (p == 1) ? 70 : (p == 3) ? 40 : 100;
    end

    // A channel that holds exactly one frame sends it once, alone and then with
    // a second channel of another port
    one_frame(4'b0001);
    one_frame(4'b0110);

    // 7-, 11- and 13-byte packets back to back on one channel
    for (int i = 0; i < 30; i++) ing_plan[2].push_back(make_packet(2, 64 * 2 + 5 + 3, lengths[i % 3], 1000 + i));

    // Long packets whose starts fall at many offsets of a frame, and frames without one
    foreach (long_lengths[i]) ing_plan[1].push_back(make_packet(1, 64 + 5 + 3, long_lengths[i], 2000 + i));
    for (int p = 0; p < 4; p++) ing_enable[p] = 1;
    core_wait(14000);

    // One-cell packets and short frames that take every queued cell, so that a
    // frame's last dequeue often meets an enqueue on the same channel
    wait_instruments_idle();
    reg_write(A_FRAME_TIMEOUT, 1);
    for (int p = 0; p < 4; p++) begin
      ing_min_length[p] = 64;
      ing_max_length[p] = 64;
      ing_long_percent[p] = 0;
      ing_rate[p] = 100;
      ing_enable[p] = 1;
    end
    core_wait(12000);

    drain();
    for (int p = 0; p < 4; p++)
      foreach (ing_apids[p][i])
        if (delivered[map_channel(p, ing_apids[p][i])] == 0)
          fail($sformatf("channel %0d carried no packet", map_channel(p, ing_apids[p][i])));
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  task automatic quiet_channel(int frame_time, int flush_time);
    realtime frame_ns = DL_WORDS * 20.0;
    realtime limit;
    ing_plan[1].push_back(make_packet(1, 17, 50, 4));
    ing_apids[1].delete();
    ing_apids[1].push_back(18);
    ing_min_length[1] = 100;
    ing_max_length[1] = 400;
    ing_enable[1] = 1;
    limit = $realtime + (frame_time + flush_time) * core_period + 5 * frame_ns;
    while (delivered[1] == 0) begin
      core_wait(50);
      if ($realtime > limit) fail("channel 1 was not flushed while port 1 streamed to channel 5");
    end
    if (!ing_busy[1]) fail("port 1 stopped streaming before channel 1 was flushed");
    ing_enable[1] = 0;
    wait_instruments_idle();
  endtask

  // One probe a frame on port 0, started a delay after a frame start on the
  // downlink, each 5 ns earlier than the one before. The probe's first cell
  // reaches its queue after the dequeue of the previous probe, then in the
  // cycles around it, and at last before the scheduler's snapshot, where two
  // probes leave in one frame. With until_pair the sweep stops there, and
  // pair_delay returns the delay of the probe that rode along.
  task automatic collision_sweep(int length, realtime latest, int trials, bit until_pair, string label,
                                 output realtime pair_delay);
    realtime delays [$];
    int scan = log_channel.size();
    int delivered_before = delivered[0];
    int single = 0;
    int pairs = 0;
    int trial;
    pair_delay = 0;
    for (trial = 0; trial < trials && !(until_pair && pairs > 0); trial++) begin
      @(posedge clk_dl iff (dl_valid && dl_ready && dl_sof));
      #(latest - 5.0 * trial);
      delays.push_back(latest - 5.0 * trial);
      ing_plan[0].push_back(make_packet(0, 1, length, 3000 + trial));
      for (; scan < log_channel.size(); scan++) begin
        if (log_channel[scan] != 0) continue;
        if (log_payload[scan] == length) begin
          single++;
        end else if (log_payload[scan] == 2 * length) begin
          if (pairs == 0) begin
            int rider = delivered[0] - delivered_before - 1;
            pair_delay = delays[rider < 0 ? 0 : rider >= delays.size() ? delays.size() - 1 : rider];
          end
          pairs++;
        end else begin
          fail($sformatf("%s: channel 0 frame of %0d payload bytes", label, log_payload[scan]));
        end
      end
    end
    wait_instruments_idle();
    while (outstanding() > 0) core_wait(100);
    note($sformatf("%s: %0d probes, %0d frames of one probe and %0d of two before the sweep ended", label, trial,
                   single, pairs));
    if (until_pair && pairs == 0) fail($sformatf("%s: no two probes ever left in one frame", label));
    if (until_pair && single < 8)
      fail($sformatf("%s: only %0d frames of one probe before two left together", label, single));
  endtask

  // Short frames, flush, and the timeouts that turn them off
  task automatic test_short_flush();
    localparam int FRAME_TIME = 1200;
    localparam int FLUSH_TIME = 300;
    int lone_lengths [3] = '{57, 59, 60};
    realtime frame_ns = DL_WORDS * 20.0;
    realtime begin_time;
    realtime limit;
    realtime pair_delay;
    packet first;
    packet cut;
    int frames_before;
    int index;

    begin_run(1800);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, FRAME_TIME);
    reg_write(A_FLUSH_TIMEOUT, FLUSH_TIME);

    // A packet that ends on a cell boundary, then one paused inside its second cell
    first = make_packet(0, 1, 128, 1);
    cut = make_packet(0, 1, 300, 2);
    cut.pause_at = 100;
    ing_plan[0].push_back(first);
    ing_plan[0].push_back(cut);
    begin_time = $realtime;
    limit = begin_time + (FRAME_TIME + FLUSH_TIME) * core_period + 5 * frame_ns;
    while (frames_data[0] == 0) begin
      core_wait(50);
      if ($realtime > limit) fail("channel 0 sent no short frame for the packet that ends a cell");
    end
    index = log_channel.size() - 1;
    if (log_time[index] < begin_time + FRAME_TIME * core_period)
      fail($sformatf("short frame %0.0f ns after its packet, before the frame timeout", log_time[index] - begin_time));
    if (log_payload[index] != 128)
      fail($sformatf("short frame carries %0d payload bytes, expected the two cells of the finished packet",
                     log_payload[index]));
    if (expected[0].size() != 1) fail("the finished packet did not arrive in the short frame");

    // No frame may cut the paused packet
    core_wait(2 * (FRAME_TIME + FLUSH_TIME));
    if (frames_data[0] != 1) fail("channel 0 sent a frame while its packet was paused");
    cut.pause_at = -1;
    limit = $realtime + (FRAME_TIME + FLUSH_TIME) * core_period + 5 * frame_ns;
    while (expected[0].size() > 0) begin
      core_wait(50);
      if ($realtime > limit) fail("the resumed packet was not flushed and sent");
    end

    // A lone packet that leaves 7, 5 and 4 bytes of its cell. Below 7 the idle
    // packet of the flush runs on through the next cell.
    foreach (lone_lengths[i]) begin
      ing_plan[0].push_back(make_packet(0, 1, lone_lengths[i], 3 + i));
      frames_before = frames_data[0];
      limit = $realtime + (FRAME_TIME + FLUSH_TIME) * core_period + 5 * frame_ns;
      while (frames_data[0] == frames_before) begin
        core_wait(50);
        if ($realtime > limit) fail($sformatf("the %0d-byte packet was not flushed and sent", lone_lengths[i]));
      end
      index = log_channel.size() - 1;
      if (log_payload[index] != lone_lengths[i])
        fail($sformatf("frame of the %0d-byte packet carries %0d payload bytes", lone_lengths[i], log_payload[index]));
    end

    // A short frame lowers the end position: a one-cell packet leaves alone, and a
    // 640-byte packet paused after 300 bytes leaves whole in a later short frame
    reg_write(A_FLUSH_TIMEOUT, 0);
    first = make_packet(0, 1, 64, 10);
    cut = make_packet(0, 1, 640, 11);
    cut.pause_at = 300;
    ing_plan[0].push_back(first);
    ing_plan[0].push_back(cut);
    frames_before = frames_data[0];
    limit = $realtime + FRAME_TIME * core_period + 5 * frame_ns;
    while (frames_data[0] == frames_before) begin
      core_wait(50);
      if ($realtime > limit) fail("the one-cell packet did not leave in a short frame");
    end
    index = log_channel.size() - 1;
    if (log_payload[index] != 64) fail($sformatf("short frame of a one-cell packet carries %0d bytes", log_payload[index]));
    core_wait(2 * FRAME_TIME);
    if (frames_data[0] != frames_before + 1) fail("channel 0 sent a frame while its packet was paused");
    cut.pause_at = -1;
    limit = $realtime + FRAME_TIME * core_period + 5 * frame_ns;
    while (frames_data[0] == frames_before + 1) begin
      core_wait(50);
      if ($realtime > limit) fail("the resumed 640-byte packet did not leave");
    end
    index = log_channel.size() - 1;
    if (log_payload[index] != 640) fail($sformatf("short frame of a 640-byte packet carries %0d bytes", log_payload[index]));
    reg_write(A_FLUSH_TIMEOUT, FLUSH_TIME);

    // A quiet channel is flushed while its port streams to its other channel,
    // where a port has two
    if (VC_PER_PORT > 1) begin
      quiet_channel(FRAME_TIME, FLUSH_TIME);
    end else begin
      note("one channel a port: no quiet channel beside a busy one");
    end

    // Frame timeout 0: a full cell waits. Flush timeout 0: an open cell waits.
    reg_write(A_FRAME_TIMEOUT, 0);
    ing_plan[3].push_back(make_packet(3, 49, 64, 5));
    core_wait(3 * FRAME_TIME);
    if (frames_data[3] != 0) fail("channel 3 sent a short frame with the frame timeout at 0");
    reg_write(A_FRAME_TIMEOUT, FRAME_TIME);
    limit = $realtime + FRAME_TIME * core_period + 5 * frame_ns;
    while (expected[3].size() > 0) begin
      core_wait(50);
      if ($realtime > limit) fail("channel 3 did not send its cell after the frame timeout was set");
    end
    reg_write(A_FLUSH_TIMEOUT, 0);
    ing_plan[3].push_back(make_packet(3, 49, 30, 6));
    frames_before = frames_data[3];
    core_wait(3 * FRAME_TIME);
    if (frames_data[3] != frames_before) fail("channel 3 flushed its cell with the flush timeout at 0");
    reg_write(A_FLUSH_TIMEOUT, FLUSH_TIME);
    limit = $realtime + (FRAME_TIME + FLUSH_TIME) * core_period + 5 * frame_ns;
    while (expected[3].size() > 0) begin
      core_wait(50);
      if ($realtime > limit) fail("channel 3 did not flush after the flush timeout was set");
    end

    // A short frame whose cells hold no packet start: its pointer names the idle packet
    ing_plan[3].push_back(make_packet(3, 49, 1152, 8));
    frames_before = frames_data[3];
    limit = $realtime + (FRAME_TIME + FLUSH_TIME) * core_period + 8 * frame_ns;
    while (frames_data[3] < frames_before + 2) begin
      core_wait(50);
      if ($realtime > limit) fail("the 1152-byte packet did not leave in a full and a short frame");
    end
    index = log_channel.size() - 1;
    if (log_payload[index] != 128)
      fail($sformatf("short frame with the packet's last two cells carries %0d payload bytes", log_payload[index]));

    // Both timers against the clock: a lone 50-byte packet waits for the flush,
    // then its cell waits for the frame timeout. They are long against the few
    // frames that the reader works ahead.
    reg_write(A_FLUSH_TIMEOUT, 6000);
    reg_write(A_FRAME_TIMEOUT, 6000);
    first = make_packet(2, 33, 50, 7);
    ing_plan[2].push_back(first);
    frames_before = frames_data[2];
    while (first.end_time == 0) core_wait(10);
    begin_time = first.end_time;
    limit = begin_time + 12000 * core_period + 5 * frame_ns;
    while (frames_data[2] == frames_before) begin
      core_wait(50);
      if ($realtime > limit) fail("a lone packet was not flushed and sent within both timeouts");
    end
    index = log_channel.size() - 1;
    if (log_time[index] < begin_time + 12000 * core_period)
      fail($sformatf("a lone packet left %0.0f ns after it arrived, before its flush and frame timeouts (%0.0f ns)",
                     log_time[index] - begin_time, 12000 * core_period));
    note($sformatf("lone packet sent %0.0f ns after it arrived", log_time[index] - begin_time));

    // Enqueue and dequeue on one channel at count 1. A one-cell probe started
    // 620 ns before a frame start is queued some ten core cycles after the
    // previous probe's dequeue, and the sweep moves it earlier until two probes
    // share a frame. Two-cell probes then meet the last dequeue of a two-cell
    // frame with their first cell. One more cell to read moves the frame
    // reader's next request by 16 downlink words, which places that sweep.
    reg_write(A_FRAME_TIMEOUT, 64);
    reg_write(A_FLUSH_TIMEOUT, 0);
    while (outstanding() > 0) core_wait(100);
    core_wait(3 * 622);
    collision_sweep(64, frame_ns - 620.0, 80, 1, "one-cell probes", pair_delay);
    collision_sweep(128, pair_delay + 16 * 20.0 + 200.0, 40, 0, "two-cell probes", pair_delay);

    drain();
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  // Fill channels with whole frames of 256-byte packets while the downlink is held,
  // then compare the order of the frames with the scheduler's rules
  task automatic scheduled_order(int frames [NUM_VC], string label);
    int order [$];
    int start = log_channel.size();
    int got = 0;
    string line = "";
    realtime limit;
    dl_hold = 1;
    core_wait(200);
    for (int v = 0; v < NUM_VC; v++)
      for (int i = 0; i < 4 * frames[v]; i++)
        ing_plan[v % 4].push_back(make_packet(v % 4, 16 * (v % 4) + 1 + v / 4, 256, 100 * v + i));
    wait_instruments_idle();
    core_wait(1000);
    model_order(frames, order);
    dl_hold = 0;
    limit = $realtime + (order.size() + 4) * DL_WORDS * 20.0;
    while (got < order.size()) begin
      core_wait(50);
      got = 0;
      for (int i = start; i < log_channel.size(); i++) if (log_channel[i] != IDLE_VC) got++;
      if ($realtime > limit) fail({label, ": frames missing"});
    end
    got = 0;
    for (int i = start; i < log_channel.size(); i++) begin
      if (log_channel[i] == IDLE_VC) continue;
      line = {line, $sformatf(" %0d", log_channel[i])};
      if (got < order.size() && log_channel[i] != order[got]) begin
        string rule = "";
        foreach (order[k]) rule = {rule, $sformatf(" %0d", order[k])};
        $display("error: %s: frame order%s, the rules give%s", label, line, rule);
        fail($sformatf("%s: frame %0d from channel %0d, the rules give channel %0d", label, got, log_channel[i], order[got]));
        return;
      end
      got++;
    end
    $display("%s: frame order%s", label, line);
  endtask

  task automatic saturated_share(string label, int frames, output int share [64]);
    int start;
    start = log_channel.size();
    while (log_channel.size() < start + frames) core_wait(100);
    frame_summary(start, start + frames, label);
    for (int v = 0; v < 64; v++) share[v] = 0;
    for (int i = start; i < start + frames; i++) begin
      share[log_channel[i]]++;
      if (log_payload[i] != ZONE_BYTES) fail($sformatf("%s: frame of %0d payload bytes", label, log_payload[i]));
    end
  endtask

  // Deficit round robin within a class and strict priority between classes
  task automatic test_classes();
    int frames [NUM_VC];
    int share [64];
    dl_hold = 1;
    begin_run(1500);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 0);
    model_reset();

    // Known queues: three class-1 channels with quanta 8, 16 and 48
    for (int v = 0; v < NUM_VC; v++) reg_write(A_VC_CONFIG + 4 * v, 32'h1002);
    reg_write(A_VC_CONFIG + 4 * 1, 32'h0801);
    reg_write(A_VC_CONFIG + 4 * 2, 32'h1001);
    reg_write(A_VC_CONFIG + 4 * 3, 32'h3001);
    for (int v = 0; v < NUM_VC; v++) frames[v] = 0;
    frames[1] = 2;
    frames[2] = 2;
    frames[3] = 2;
    scheduled_order(frames, "quanta 8, 16 and 48");

    // Known queues: class 0 against class 1
    reg_write(A_VC_CONFIG + 4 * 0, 32'h1000);
    reg_write(A_VC_CONFIG + 4 * 1, 32'h2001);
    for (int v = 0; v < NUM_VC; v++) frames[v] = 0;
    frames[1] = 2;
    frames[3] = 1;
    frames[2] = 2;
    frames[0] = 2;
    scheduled_order(frames, "classes 0 and 1");

    // Known queues: a class-1 search passes the class-0 channels, which then
    // start from their own pointer
    reg_write(A_VC_CONFIG + 4 * 0, 32'h1000);
    reg_write(A_VC_CONFIG + 4 * 1, 32'h1000);
    reg_write(A_VC_CONFIG + 4 * 2, 32'h1000);
    reg_write(A_VC_CONFIG + 4 * 3, 32'h1001);
    for (int v = 0; v < NUM_VC; v++) frames[v] = 0;
    frames[3] = 1;
    scheduled_order(frames, "class 1 alone");
    frames[3] = 0;
    frames[0] = 2;
    frames[1] = 1;
    frames[2] = 1;
    scheduled_order(frames, "three class-0 channels after class 1");

    // Known queues: class 2 against three class-3 channels. The class-2 search
    // passes channels 0 to 2 before it takes channel 3, and the class-3 search
    // must still start from its own pointer.
    reg_write(A_VC_CONFIG + 4 * 0, 32'h1003);
    reg_write(A_VC_CONFIG + 4 * 1, 32'h2003);
    reg_write(A_VC_CONFIG + 4 * 2, 32'h0803);
    reg_write(A_VC_CONFIG + 4 * 3, 32'h1002);
    for (int v = 0; v < NUM_VC; v++) frames[v] = 0;
    frames[0] = 2;
    frames[1] = 2;
    frames[2] = 1;
    frames[3] = 1;
    scheduled_order(frames, "classes 2 and 3");

    // Saturated: channels 2 and 3 alone in class 1 with quanta 16 and 48
    for (int v = 0; v < NUM_VC; v++) reg_write(A_VC_CONFIG + 4 * v, 32'h1002);
    reg_write(A_VC_CONFIG + 4 * 2, 32'h1001);
    reg_write(A_VC_CONFIG + 4 * 3, 32'h3001);
    for (int p = 2; p < 4; p++) begin
      ing_apids[p].delete();
      ing_apids[p].push_back(16 * p + 1);
      ing_min_length[p] = 200;
      ing_max_length[p] = 900;
      ing_enable[p] = 1;
    end
    while (expected[2].size() == 0 || expected[3].size() == 0) core_wait(100);
    core_wait(4000);
    saturated_share("saturated, quanta 16 and 48", 16, share);
    if (share[2] + share[3] != 16) fail("other frames came between the two saturated channels");
    if (share[3] < 11 || share[3] > 13)
      fail($sformatf("saturated channel 3 (quantum 48) got %0d of 16 frames, channel 2 (quantum 16) %0d", share[3],
                     share[2]));

    // Saturated: channel 0 in class 0 against every other channel in class 1, the pool under pressure
    for (int v = 0; v < NUM_VC; v++) reg_write(A_VC_CONFIG + 4 * v, v == 0 ? 32'h1000 : 32'h1001);
    ing_apids[0].delete();
    ing_apids[0].push_back(1);
    for (int p = 0; p < 4; p++) begin
      if (p > 0) begin
        ing_apids[p].delete();
        for (int i = 0; i < VC_PER_PORT; i++) ing_apids[p].push_back(16 * p + 1 + i);
      end
      ing_min_length[p] = 200;
      ing_max_length[p] = 900;
      ing_enable[p] = 1;
    end
    while (frames_data[0] < 2) core_wait(100);
    core_wait(4000);
    saturated_share("saturated, class 0 against class 1", 20, share);
    if (share[0] < 18) fail($sformatf("class 0 channel got %0d of 20 frames under pool pressure", share[0]));

    drain(600);
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  // Packets that fill a port's local channels but the last to just under the cell limit
  task automatic fill_plan(int port);
    for (int c = 0; c < VC_PER_PORT - 1; c++)
      for (int i = 0; i < 8; i++) ing_plan[port].push_back(make_packet(port, 16 * port + 1 + c, VC_CELL_LIMIT * 8 - 1, i));
  endtask

  // Ports stalled for 2 us
  task automatic wait_stalled(logic [3:0] ports);
    realtime quiet_since = $realtime;
    realtime limit = $realtime + 200000.0;
    while ($realtime < quiet_since + 2000.0) begin
      @(posedge clk_ing);
      if ((ing_ready & ports) != 0) quiet_since = $realtime;
      if ($realtime > limit) fail("ports never stall with the downlink held");
    end
  endtask

  // A stalled port has filled every one of its channels to the cell limit and
  // no further. The rest waits in the 32-byte FIFO and the packer's input registers.
  task automatic check_port_fill(int port);
    longint given = 2 * ing_halfwords[port];
    if (given > VC_PER_PORT * VC_CELL_LIMIT * 64 + 60)
      fail($sformatf("port %0d gave %0d bytes, more than its channels' cell limits hold", port, given));
    if (given < (VC_PER_PORT * VC_CELL_LIMIT - 1) * 64)
      fail($sformatf("port %0d stalled after %0d bytes, before its channels reached their cell limit", port, given));
  endtask

  // Every channel at its cell limit: the block keeps sending full frames
  task automatic test_full_buffer();
    longint bytes_in = 0;
    int start;
    begin_run(1200);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 0);
    reg_write(A_FLUSH_TIMEOUT, 0);
    dl_hold = 1;

    // Each port fills its local channels but the last to just under the limit,
    // then streams to its last local channel until that one stops it. Port 0
    // goes first and alone, so that its channels stop at their own limit and
    // not at the end of the free list.
    for (int p = 0; p < 4; p++) begin
      ing_apids[p].delete();
      ing_apids[p].push_back(16 * p + VC_PER_PORT);
      ing_min_length[p] = 100;
      ing_max_length[p] = 500;
    end
    fill_plan(0);
    ing_enable[0] = 1;
    wait_stalled(4'b0001);
    check_port_fill(0);
    for (int p = 1; p < 4; p++) begin
      fill_plan(p);
      ing_enable[p] = 1;
    end
    wait_stalled(4'b1111);
    for (int p = 1; p < 4; p++) check_port_fill(p);
    for (int p = 0; p < 4; p++) bytes_in += 2 * ing_halfwords[p];
    note($sformatf("buffer full: the ports gave %0d bytes", bytes_in));

    // Release the downlink. Frames chosen before the buffer filled may be idle,
    // and from the first data frame on, every frame is a full data frame.
    start = log_channel.size();
    dl_hold = 0;
    while (log_channel.size() < start + 1 || log_channel[log_channel.size() - 1] == IDLE_VC) begin
      core_wait(50);
      if (log_channel.size() > start + 6) fail("more than six idle frames after the downlink was released");
    end
    start = log_channel.size() - 1;
    while (log_channel.size() < start + 12) core_wait(100);
    for (int p = 0; p < 4; p++) ing_enable[p] = 0;
    while (log_channel.size() < start + 16) core_wait(100);
    frame_summary(start, start + 16, "after release");
    for (int i = start; i < start + 16; i++) begin
      if (log_channel[i] == IDLE_VC) fail("idle frame while every channel held a full frame");
      if (log_payload[i] != ZONE_BYTES) fail($sformatf("frame of %0d payload bytes from a full buffer", log_payload[i]));
    end

    drain();
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  // Error injection: arm, then wait until the port's next write took it
  task automatic arm(int port, int bit_a, int bit_b, bit double_error, output logic [31:0] value);
    value = 32'h8000_0000 | (port << 20) | (double_error << 16) | (bit_b << 8) | bit_a;
    reg_write(A_ERR_INJECT, value);
  endtask

  task automatic wait_applied(logic [31:0] value);
    logic [31:0] readback;
    int polls = 0;
    do begin
      core_wait(20);
      reg_read(A_ERR_INJECT, readback);
      polls++;
      if (polls > 400) fail($sformatf("error injection on port %0d never applied", value[21:20]));
    end while (readback[31]);
    if (readback != (value & 32'h0031_7F7F))
      fail($sformatf("ERR_INJECT reads 0x%08x once applied, written 0x%08x", readback, value));
  endtask

  task automatic inject(int port, int bit_a, int bit_b, bit double_error);
    logic [31:0] value;
    arm(port, bit_a, bit_b, double_error, value);
    wait_applied(value);
  endtask

  task automatic wait_counter(logic [11:0] addr, string what, int polls_allowed, int count = 1);
    logic [31:0] value;
    int polls = 0;
    do begin
      core_wait(1000);
      reg_read(addr, value);
      polls++;
      if (polls > polls_allowed) fail($sformatf("%s: counted %0d of %0d", what, value, count));
    end while (value < count);
  endtask

  task automatic test_ecc();
    int single_bits [7] = '{0, 31, 63, 64, 68, 69, 76};
    logic [31:0] value;
    realtime passes_cleared;
    realtime elapsed;
    realtime walk_ns = 32768 * core_period;
    int injected;
    begin_run(2400);
    reg_write(A_IRQ_ENABLE, 32'hF);
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 0);
    reg_write(A_FLUSH_TIMEOUT, 200);

    // Scrubber: single errors in four cells, then a double error in another, all
    // waiting in the buffer. The double error comes once the singles are found,
    // since the scrubber counts it again on every walk.
    for (int i = 0; i < 4; i++) begin
      arm(2, 20 + 11 * i, 0, 0, value);
      ing_plan[2].push_back(make_packet(2, 33, 128, 1 + i));
      wait_applied(value);
    end
    wait_instruments_idle();
    wait_counter(A_ECC_CORRECTED, "the single errors found by the scrubber", 80, 4);
    reg_expect(A_ECC_CORRECTED, 4, "ECC_CORRECTED once the scrubber corrected the single errors");
    arm(3, 3, 11, 1, value);
    ing_plan[3].push_back(make_packet(3, 49, 504, 2));
    wait_applied(value);
    wait_instruments_idle();
    reg_write(A_SCRUB_PASSES, 0);
    passes_cleared = $realtime;
    wait_counter(A_ECC_UNCORRECTABLE, "the double error found by the scrubber", 80);
    reg_expect(A_ECC_UNCORRECTABLE, 1, "ECC_UNCORRECTABLE once the scrubber found the double error");
    reg_expect(A_ECC_CORRECTED, 4, "ECC_CORRECTED while the scrubber walks on");
    reg_expect(A_IRQ_STATUS, 32'h6, "IRQ_STATUS after the scrubber");
    core_wait(4);
    if (!irq) fail("irq low with scrubber events enabled");

    // Send both: the scrubbed word reads clean, the double error inverts one CRC
    frames_bad_allowed = 1;
    damaged_words_allowed = 1;
    reg_write(A_FRAME_TIMEOUT, 200);
    for (int polls = 0; outstanding() > 0; polls++) begin
      core_wait(200);
      if (polls > 100) fail("packets with injected errors not delivered");
    end
    core_wait(200);
    if (frames_bad_allowed != 0) fail("no frame carried the uncorrectable word with an inverted CRC");
    if (damaged_words_seen != 1) fail("the frame with the inverted CRC did not carry the damaged word");
    reg_expect(A_ECC_CORRECTED, 4, "ECC_CORRECTED after reading the scrubbed words");
    reg_expect(A_ECC_UNCORRECTABLE, 2, "ECC_UNCORRECTABLE after reading the double error");
    reg_expect(A_BAD_FRAMES, 1, "BAD_FRAMES");
    reg_expect(A_IRQ_STATUS, 32'h7, "IRQ_STATUS after the bad frame");

    // One walk of 2,048 words takes 32,768 cycles, so t after the clear the pass
    // counter has stepped floor(t / walk) or one more times. The scrubber is
    // stopped before it can find the double error a second time.
    do begin
      core_wait(500);
      reg_read(A_SCRUB_PASSES, value);
      elapsed = $realtime - passes_cleared;
      if (value < $floor((elapsed - 200.0) / walk_ns) || value > $floor((elapsed + 200.0) / walk_ns) + 1)
        fail($sformatf("SCRUB_PASSES is %0d %0.0f ns after it was cleared", value, $realtime - passes_cleared));
    end while (value == 0);

    // A core reset clears every counter, and the interrupt status is kept
    core_reset();
    check_counters_zero("after core reset");
    wait_sweep();

    // Scrub write-backs among port writes: every port streams, and single flips
    // go into the stream port by port for a whole walk of the scrubber. Read
    // words leave their flips in freed cells, which the scrubber corrects while
    // the ports refill them. Each flip is counted once or twice.
    for (int p = 0; p < 4; p++) begin
      ing_min_length[p] = 7;
      ing_max_length[p] = 600;
      ing_enable[p] = 1;
    end
    injected = 0;
    do begin
      inject(injected % 4, (17 * injected + 5) % 77, 0, 0);
      injected++;
      core_wait(600);
      reg_read(A_SCRUB_PASSES, value);
    end while (value == 0);
    drain();
    note($sformatf("%0d single flips injected during a walk of the scrubber", injected));
    check_counters();
    reg_expect(A_ECC_UNCORRECTABLE, 0, "ECC_UNCORRECTABLE after single flips among port writes");
    reg_expect_range(A_ECC_CORRECTED, injected, 2 * injected, "ECC_CORRECTED after single flips among port writes");
    reg_write(A_CTRL, 0);

    // Interrupt status: write one to clear, enable masks
    reg_write(A_IRQ_STATUS, 32'h2);
    reg_expect(A_IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing bit 1");
    reg_write(A_IRQ_ENABLE, 32'h2);
    core_wait(6);
    if (irq) fail("irq high with its status bits masked");
    reg_write(A_IRQ_ENABLE, 32'h1);
    core_wait(6);
    if (!irq) fail("irq low with bad-frame status enabled");
    reg_write(A_IRQ_STATUS, 32'h5);
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    core_wait(6);
    if (irq) fail("irq high after its status was cleared");
    reg_write(A_IRQ_ENABLE, 32'hF);

    // Read path with the scrubber off: errors injected into long streams
    core_wait(100);
    reg_write(A_ECC_CORRECTED, 0);
    reg_write(A_ECC_UNCORRECTABLE, 0);
    reg_write(A_BAD_FRAMES, 0);
    reg_write(A_SCRUB_PASSES, 0);
    reg_write(A_FRAME_TIMEOUT, 0);

    // Every one of the 77 single flips in every bank: 16-byte packets put the
    // next word written at word 0, 2, 4 and 6 of a cell in turn, which lie in
    // banks 0 to 3
    reg_write(A_FLUSH_TIMEOUT, 0);
    for (int round = 0; round < 77; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        arm(2, (round + 19 * bank) % 77, 0, 0, value);
        ing_plan[2].push_back(make_packet(2, 33, 16, 100 + 4 * round + bank));
        wait_applied(value);
      end
    end

    for (int i = 0; i < 5; i++) begin
      ing_plan[0].push_back(make_packet(0, 1, 1600, 10 + i));
      ing_plan[1].push_back(make_packet(1, 17, 1600, 30 + i));
    end
    core_wait(300);
    frames_bad_allowed = 1;
    damaged_words_allowed = 1;
    damaged_words_seen = 0;
    // Single flips across data, framing and code bits, equal indexes flip one
    // bit, and an index above 76 flips nothing
    inject(0, 84, 0, 0);
    foreach (single_bits[i]) inject(0, single_bits[i], 0, 0);
    inject(0, 40, 40, 1);
    inject(1, 3, 11, 1);
    drain();
    if (frames_bad_allowed != 0) fail("no frame carried the uncorrectable word with an inverted CRC");
    if (damaged_words_seen != 1) fail("the frame with the inverted CRC did not carry the damaged word");
    reg_expect(A_ECC_CORRECTED, 4 * 77 + $size(single_bits) + 1, "ECC_CORRECTED after the corrected reads");
    reg_expect(A_ECC_UNCORRECTABLE, 1, "ECC_UNCORRECTABLE after one uncorrectable read");
    reg_expect(A_BAD_FRAMES, 1, "BAD_FRAMES after one uncorrectable read");
    reg_expect(A_SCRUB_PASSES, 0, "SCRUB_PASSES with the scrubber off");
    reg_expect(A_IRQ_STATUS, 32'h5, "IRQ_STATUS after reads only");
    end_run();
  endtask

  // Scrub write-back meeting a waiting port write (PC4). Port 0 alone fills
  // one cell per 64-byte packet, so the free list hands out cells 0 to 255 in
  // turn and then cell 0 again. With the scrubber off, the first pass leaves a
  // corrected flip in word 0 of cells 1 to 64. The scrubber then starts its
  // walk, which reads word 0 of cell c (bank 0, address 2c) 128c cycles
  // later, and the second pass writes those words again, each packet 3/8 of a
  // cycle later against the walk than the one before. Writes granted before
  // the scrub read leave nothing to correct. The later ones find the flip,
  // and the first of them wait in the hold and must outlast the write-back.
  task automatic test_scrub_hold();
    localparam int TARGETS = 64;
    localparam real FIRST_OFFSET = -22.0;
    localparam real STEP = 0.375;
    logic [31:0] value;
    realtime enabled;
    realtime limit;
    int scrubbed;
    begin_run(900, 1);
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 0);
    reg_write(A_FLUSH_TIMEOUT, 0);

    // First pass over the pool
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (c >= 1 && c <= TARGETS) begin
        while (ing_busy[0] || ing_plan[0].size() > 0) @(posedge clk_ing);
        core_wait(40);
        arm(0, (7 * c + 3) % 77, 0, 0, value);
      end
      ing_plan[0].push_back(make_packet(0, 1, 64, c));
      if (c >= 1 && c <= TARGETS) wait_applied(value);
    end
    limit = $realtime + 200000.0;
    while (outstanding() > 0) begin
      core_wait(200);
      if ($realtime > limit) fail("first pass over the pool not delivered");
    end
    core_wait(200);
    reg_expect(A_ECC_CORRECTED, TARGETS, "ECC_CORRECTED after the first pass with the scrubber off");
    reg_write(A_ECC_CORRECTED, 0);

    // Second pass against the walk, cell 0 before it starts
    ing_plan[0].push_back(make_packet(0, 1, 64, NUM_CELLS));
    while (ing_busy[0] || ing_plan[0].size() > 0) @(posedge clk_ing);
    core_wait(40);
    reg_write(A_CTRL, 1);
    enabled = $realtime;
    for (int c = 1; c <= TARGETS; c++) begin
      realtime at = enabled + (128.0 * c + FIRST_OFFSET + STEP * c) * core_period;
      if (at < $realtime) fail("second pass behind its schedule");
      #(at - $realtime);
      ing_plan[0].push_back(make_packet(0, 1, 64, NUM_CELLS + c));
    end

    // Every packet intact. The sweep must cross the scrub read and run on past
    // it for six cycles, more than the hold and the write-back take.
    drain();
    check_counters();
    reg_expect(A_ECC_UNCORRECTABLE, 0, "ECC_UNCORRECTABLE");
    reg_read(A_ECC_CORRECTED, value);
    scrubbed = value;
    note($sformatf("second pass: %0d of %0d rewrites came after the scrub read", scrubbed, TARGETS));
    if (scrubbed < 16 || scrubbed > TARGETS - 4)
      fail($sformatf("%0d of %0d rewrites came after the scrub read, so the sweep missed the hold", scrubbed, TARGETS));
    if (probes_bound) begin
      note($sformatf("scrub write-backs that met a waiting port write: %0d", scrub_meetings));
      if (scrub_meetings == 0) fail("no scrub write-back met a waiting port write");
    end else begin
      note("built without probes: scrub write-backs meeting a port write not counted");
    end
    end_run();
  endtask

  // Last read of a frame granted with one word reserved. Right after a
  // downlink reset the framer waits for every word of a frame, and with two
  // reads in flight the even and the odd words of a cell come back as two
  // interleaved streams. A scrub read that holds back an odd word for a cycle
  // moves the odd stream one cycle later. After three such holds word 6 of a
  // cell is taken two cycles after word 5, and a fourth hold, on word 7 of the
  // last cell, lets word 6 go before word 7 is granted. The reader must not
  // issue another read in that grant cycle, or its word would open the next
  // frame, which the second packet shows.
  task automatic test_last_read();
    int plan [8] = '{22, 36, 58, 72, 94, 108, 130, 144};
    longint first_edge;
    begin_run(900, 1);
    simple_mapping();
    reg_write(A_FLUSH_TIMEOUT, 100);
    reg_write(A_FRAME_TIMEOUT, 64);

    // A 5-cell frame queued while the full FIFO holds the framer
    dl_hold = 1;
    core_wait(400);
    ing_plan[0].push_back(make_packet(0, 1, 320, 1));
    wait_instruments_idle();
    core_wait(2000);

    // The reader already holds two idle descriptors. Each downlink reset
    // drops the framer's idle frame and starts the next descriptor, and the
    // slot that this frees takes the 5-cell frame, so after two resets it is
    // the next descriptor.
    downlink_reset();
    core_wait(300);
    downlink_reset();
    core_wait(300);

    // Third reset. scrub_en is written on clk_cfg, so a scrub read can start
    // only on every second core cycle. The framer takes the descriptor four
    // core cycles after the first core edge past the second clk_dl edge after
    // the release, and the release is placed so that this core edge is also a
    // clk_cfg edge. A clk_dl edge within 1 ns of a core edge is passed over,
    // since the write side's reset synchronizer could then take either edge.
    note("downlink reset");
    dl_fall = $realtime;
    rst_dl_n = 0;
    dl_hold = 0;
    #(reset_length);
    forever begin
      realtime second_edge;
      int core_edge;
      @(posedge clk_dl);
      second_edge = $realtime + 40.0;
      core_edge = int'($ceil((second_edge / (core_period / 2.0) - 1.0) / 2.0));
      if (core_edge % 2 == 0 && (2 * core_edge + 1) * core_period / 2.0 - second_edge > 1.0 &&
          second_edge - (2 * core_edge - 1) * core_period / 2.0 > 1.0) break;
    end
    #1.0;
    rst_dl_n = 1;
    repeat (2) @(posedge clk_dl);
    @(posedge clk_core);
    #0.1;
    if (!clk_cfg) fail("downlink reset released on the wrong clk_cfg phase");
    first_edge = core_cycles;

    // One scrub read per pulse of scrub_en. The scrubber was stopped at the
    // start of its walk, so its reads go to banks 0 to 3 in turn, where words
    // 1, 3, 5 and 7 of a cell lie. A CTRL write reaches the scrubber nine core
    // cycles after it is issued, so the reads fall 28, 64, 100 and 136 cycles
    // after the descriptor is taken, on word 1 of cell 1, word 3 of cell 2,
    // word 5 of cell 3 and word 7 of cell 4. Each pulse ends before the
    // scrubber comes round to its next slot.
    foreach (plan[i]) begin
      while (core_cycles < first_edge + plan[i]) @(posedge clk_core);
      #0.5;
      reg_write(A_CTRL, i % 2 == 0);
    end
    core_wait(400);
    if (probes_bound) begin
      note($sformatf("last reads granted with one word reserved: %0d", short_last_reads));
      if (short_last_reads == 0) fail("the last read of the frame was granted with two words reserved");
    end else begin
      note("built without probes: last reads granted with one word reserved not counted");
    end

    // The next data frame must start with its own first word
    ing_plan[0].push_back(make_packet(0, 1, 128, 2));
    drain();
    check_counters();
    end_run();
  endtask

  // Register file over AXI4-Lite
  task automatic axi_access(bit write, logic [11:0] addr, logic [31:0] value, logic [3:0] strobe,
                            output logic [31:0] data, output logic [1:0] result);
    if (write) u_axi.write(addr, value, strobe, axi_delay(), result);
    else u_axi.read(addr, axi_delay(), data, result);
  endtask

  task automatic readback(logic [11:0] addr, logic [31:0] mask, string name);
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(addr, patterns[i]);
      reg_expect(addr, patterns[i] & mask, name);
    end
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] result;
    logic [11:0] unmapped [$];
    begin_run(900);
    check_reset_values("after reset");
    reg_expect(A_STATUS, 0, "STATUS after the sweep");
    for (int p = 0; p < 4; p++) begin
      reg_expect(A_PORT_PACKETS + 4 * p, 0, "PORT_PACKETS after reset");
      reg_expect(A_PORT_DROPPED + 4 * p, 0, "PORT_DROPPED after reset");
      reg_expect(A_PORT_TRUNCATED + 4 * p, 0, "PORT_TRUNCATED after reset");
    end
    for (int v = 0; v < NUM_VC; v++) reg_expect(A_VC_FRAMES + 4 * v, 0, "VC_FRAMES after reset");
    reg_expect_range(A_IDLE_FRAMES, idle_since, idle_since + 2, "IDLE_FRAMES after reset");
    check_clean();
    reg_expect(A_SCRUB_PASSES, 0, "SCRUB_PASSES after reset");

    // Every writable field reads back, unused bits read 0
    readback(A_CTRL, 32'h1, "CTRL");
    readback(A_SCID, 32'hFF, "SCID");
    readback(A_INSERT_ZONE, 32'hFFFF, "INSERT_ZONE");
    readback(A_FRAME_TIMEOUT, 32'hFF_FFFF, "FRAME_TIMEOUT");
    readback(A_FLUSH_TIMEOUT, 32'hFF_FFFF, "FLUSH_TIMEOUT");
    readback(A_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    for (int v = 0; v < NUM_VC; v++) begin
      readback(A_VC_CONFIG + 4 * v, 32'hFF03, $sformatf("VC_CONFIG[%0d]", v));
      reg_write(A_VC_CONFIG + 4 * v, 32'h1000);
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 4; e++)
        readback(A_APID_ENTRY + 16 * p + 4 * e, 32'h800F_07FF, $sformatf("APID_ENTRY[%0d][%0d]", p, e));
      readback(A_PORT_CONFIG + 4 * p, 32'hF, $sformatf("PORT_CONFIG[%0d]", p));
    end
    reg_write(A_ERR_INJECT, 32'h7FFF_FFFF);
    reg_expect(A_ERR_INJECT, 32'h0031_7F7F, "ERR_INJECT without arm");
    reg_write(A_ERR_INJECT, 0);
    reg_expect(A_ERR_INJECT, 0, "ERR_INJECT cleared");
    reg_write(A_CTRL, 1);
    reg_write(A_FRAME_TIMEOUT, 32'h1_0000);
    reg_write(A_FLUSH_TIMEOUT, 32'h1000);

    // Byte strobes on RW registers
    reg_write(A_INSERT_ZONE, 32'hFFFF);
    reg_write(A_INSERT_ZONE, 32'h1234_5678, 4'b0001);
    reg_expect(A_INSERT_ZONE, 32'hFF78, "INSERT_ZONE after a write of byte 0");
    reg_write(A_INSERT_ZONE, 32'h1234_5678, 4'b0010);
    reg_expect(A_INSERT_ZONE, 32'h5678, "INSERT_ZONE after a write of byte 1");
    reg_write(A_INSERT_ZONE, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(A_INSERT_ZONE, 32'h5678, "INSERT_ZONE after a write of the unused bytes");
    reg_write(A_APID_ENTRY + 16 * 1 + 8, 32'h8005_0123, 4'b1000);
    reg_expect(A_APID_ENTRY + 16 * 1 + 8, 32'h8000_0000, "APID_ENTRY[1][2] after a write of byte 3");
    reg_write(A_APID_ENTRY + 16 * 1 + 8, 32'h8005_0123, 4'b0100);
    reg_expect(A_APID_ENTRY + 16 * 1 + 8, 32'h8005_0000, "APID_ENTRY[1][2] after a write of byte 2");
    reg_write(A_APID_ENTRY + 16 * 1 + 8, 32'h0000_0723, 4'b0011);
    reg_expect(A_APID_ENTRY + 16 * 1 + 8, 32'h8005_0723, "APID_ENTRY[1][2] after a write of bytes 0 and 1");
    reg_write(A_CTRL, 0);
    reg_write(A_CTRL, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(A_CTRL, 0, "CTRL after a write without byte 0");
    reg_write(A_CTRL, 32'h1, 4'b0001);
    reg_expect(A_CTRL, 1, "CTRL after a write of byte 0");
    reg_write(A_FRAME_TIMEOUT, 32'h00AB_CDEF, 4'b0100);
    reg_expect(A_FRAME_TIMEOUT, 32'hAB_0000, "FRAME_TIMEOUT after a write of byte 2");
    reg_write(A_APID_ENTRY + 16 * 1 + 8, 0);
    reg_write(A_FRAME_TIMEOUT, 32'h1_0000);
    reg_write(A_INSERT_ZONE, 0);

    // A quantum of 0 reads back as 0; the low two address bits are ignored
    reg_write(A_VC_CONFIG + 4, 32'h0002);
    reg_expect(A_VC_CONFIG + 4, 32'h0002, "VC_CONFIG[1] with quantum 0");
    reg_write(A_VC_CONFIG + 4, 32'h1000);
    reg_expect(A_VERSION + 3, VERSION_VALUE, "VERSION at byte address 3");
    reg_write(A_SCID + 2, 32'h66);
    reg_expect(A_SCID, 32'h66, "SCID written at byte address 0x00A");
    reg_write(A_SCID, 0);

    // Read-only registers answer OKAY and keep their value
    reg_write(A_VERSION, 0);
    reg_expect(A_VERSION, VERSION_VALUE, "VERSION after a write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 0, "STATUS after a write");

    // Unmapped addresses answer SLVERR, read 0 and change nothing
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h0D0, 12'h0FC, 12'h130, 12'h13C, 12'h194, 12'h1FC, 12'h200,
                 12'h7F0, 12'hFFC};
    for (int v = NUM_VC; v < 16; v++) begin
      unmapped.push_back(A_VC_CONFIG + 4 * v);
      unmapped.push_back(A_VC_FRAMES + 4 * v);
    end
    foreach (unmapped[i]) begin
      u_axi.read(unmapped[i], 0, value, result);
      if (result != 2'b10 || value != 0)
        fail($sformatf("read of unmapped 0x%03x answered 0x%0x with 0x%08x", unmapped[i], result, value));
      u_axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, result);
      if (result != 2'b10) fail($sformatf("write of unmapped 0x%03x answered 0x%0x", unmapped[i], result));
    end
    check_reset_values("after writes to unmapped addresses");

    // Write and read in the same cycle: the read returns the new value
    u_axi.write_and_read(A_SCID, 32'h3C, A_SCID, result, value, result);
    if (value != 32'h3C) fail($sformatf("read with a write of SCID in the same cycle returned 0x%08x", value));
    u_axi.write_and_read(A_INSERT_ZONE, 32'hBEEF, A_INSERT_ZONE, result, value, result);
    if (value != 32'hBEEF) fail($sformatf("read with a write of INSERT_ZONE in the same cycle returned 0x%08x", value));
    u_axi.write_and_read(A_SCID, 32'h11, A_INSERT_ZONE, result, value, result);
    if (value != 32'hBEEF) fail("read of INSERT_ZONE next to a write of SCID");
    reg_expect(A_SCID, 32'h11, "SCID after a write next to a read");
    shadow_write(A_SCID, 32'h11, 4'hF);
    shadow_write(A_INSERT_ZONE, 32'hBEEF, 4'hF);

    // Counters count traffic and clear on any write
    reg_write(A_IRQ_ENABLE, 32'hF);
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 300);
    reg_write(A_FLUSH_TIMEOUT, 100);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 10; i++) ing_plan[p].push_back(make_packet(p, 16 * p + 1 + i % 2, 20 + 37 * i, i));
    drain();
    check_counters();
    for (int p = 0; p < 4; p++) begin
      reg_write(A_PORT_PACKETS + 4 * p, 32'h1234, 4'h0);
      reg_expect(A_PORT_PACKETS + 4 * p, 0, "PORT_PACKETS after a write with no strobe");
    end
    for (int v = 0; v < NUM_VC; v++) begin
      reg_write(A_VC_FRAMES + 4 * v, 32'hFFFF_FFFF);
      reg_expect(A_VC_FRAMES + 4 * v, 0, "VC_FRAMES after a write");
    end
    reg_write(A_IDLE_FRAMES, 0);
    reg_expect_range(A_IDLE_FRAMES, 0, 1, "IDLE_FRAMES after a write");

    // Interrupt status from real events, cleared by writing ones. The scrubber is off
    // so that only the reads count the errors.
    irq_quiet = 0;
    reg_write(A_CTRL, 0);
    frames_bad_allowed = 1;
    arm(0, 5, 0, 0, value);
    ing_plan[0].push_back(make_packet(0, 1, 200, 50));
    wait_applied(value);
    arm(1, 70, 72, 1, value);
    ing_plan[1].push_back(make_packet(1, 17, 200, 51));
    wait_applied(value);
    drain();
    reg_expect(A_IRQ_STATUS, 32'h5, "IRQ_STATUS after a corrected read and a bad frame");
    if (!irq) fail("irq low with status bits set and enabled");
    reg_write(A_IRQ_STATUS, 32'h4);
    reg_expect(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bit 2");
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zeros");
    if (!irq) fail("irq low with the bad-frame bit set");
    reg_write(A_IRQ_STATUS, 32'h1);
    core_wait(4);
    if (irq) fail("irq high after the status was cleared");
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after clearing");

    // A configuration reset returns every register to its reset value and
    // drops a pending injection
    arm(3, 1, 2, 1, value);
    reg_expect(A_ERR_INJECT, value & 32'h8031_7F7F, "ERR_INJECT while armed");
    config_reset();
    core_wait(10);
    check_counters_zero("after configuration reset", 1);
    check_reset_values("after configuration reset");
    if (irq) fail("irq high after configuration reset");
    // Words left with errors by the injections above still sit in freed cells,
    // and the scrubber, on again at its reset value, may count them. A frame
    // with an inverted CRC would show the injection that should have been dropped.
    ing_plan[3].push_back(make_packet(3, 49, 200, 60));
    drain();
    reg_expect(A_BAD_FRAMES, 0, "BAD_FRAMES after a dropped injection");

    // Handshakes with random delays on every channel
    axi_delays = 1;
    for (int i = 0; i < 24; i++) begin
      logic [31:0] pattern = $urandom;
      logic [11:0] addr = (i % 3 == 0) ? A_SCID : (i % 3 == 1) ? A_INSERT_ZONE : A_APID_ENTRY + 4 * (i % 16);
      logic [31:0] mask = (i % 3 == 0) ? 32'hFF : (i % 3 == 1) ? 32'hFFFF : 32'h800F_07FF;
      reg_write(addr, pattern);
      reg_expect(addr, pattern & mask, "register written with handshake delays");
    end
    axi_delays = 0;
    end_run();
  endtask

  // Random backpressure on the downlink and the pass-through bus
  task automatic test_backpressure();
    begin_run(1200);
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_quiet = 1;
    simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 800);
    reg_write(A_FLUSH_TIMEOUT, 200);
    axi_delays = 1;

    // Pass-through at full rate: exact latency
    u_pt.send_percent = 100;
    core_wait(500);

    // Random patterns on every interface
    dl_ready_percent = 55;
    u_pt.send_percent = 70;
    for (int p = 0; p < 4; p++) begin
      ing_min_length[p] = 7;
      ing_max_length[p] = 400;
      ing_rate[p] = 60 + 10 * p;
      ing_enable[p] = 1;
    end
    for (int phase = 0; phase < 12; phase++) begin
      u_pt.ready_percent = (phase % 4 == 0) ? 0 : (phase % 4 == 1) ? 100 : 20 + 20 * (phase % 3);
      dl_ready_percent = (phase % 5 == 0) ? 10 : 40 + 15 * (phase % 4);
      core_wait(phase % 4 == 0 ? 60 : 1200);
    end
    u_pt.ready_percent = 100;
    u_pt.send_percent = 0;
    drain();
    if (u_pt.sent != u_pt.received) fail($sformatf("pass-through took %0d beats, delivered %0d", u_pt.sent, u_pt.received));
    note($sformatf("pass-through: %0d beats", u_pt.sent));
    axi_delays = 0;
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
    end_run();
  endtask

  // Traffic for the reset runs: short packets on every port, pass-through busy
  task automatic reset_traffic(bit mapped);
    reg_write(A_IRQ_ENABLE, 32'hF);
    if (mapped) simple_mapping();
    reg_write(A_FRAME_TIMEOUT, 600);
    reg_write(A_FLUSH_TIMEOUT, 150);
    for (int p = 0; p < 4; p++) begin
      if (!mapped) begin
        ing_apids[p].delete();
        ing_apids[p].push_back(16 * p + 1);
        ing_apids[p].push_back(16 * p + 9);
      end
      ing_min_length[p] = 7;
      ing_max_length[p] = 140;
      ing_enable[p] = 1;
    end
    u_pt.send_percent = 60;
    u_pt.ready_percent = 80;
  endtask

  // Core reset alone, at each halfword of a packet and across the FIFO transfer
  task automatic test_reset_core();
    logic [31:0] value;
    begin_run(1500);
    reset_traffic(1);
    core_wait(2500);
    for (int k = 0; k < 8; k++) begin
      // Four pass-through beats held in the slices when the reset comes
      if (k == 2) begin
        u_pt.ready_percent = 0;
        u_pt.hold_valid = 1;
        core_wait(12);
        if (u_pt.pending.size() != 4) fail($sformatf("slices hold %0d beats, expected 4", u_pt.pending.size()));
      end
      wait_halfword(0, k);
      #(0.37 + 5.3 * k);
      if (k == 5) begin
        // Counters read 0 while the core is in reset
        fork
          core_reset();
          begin
            #30.0;
            reg_expect(A_PORT_PACKETS, 0, "PORT_PACKETS during core reset");
          end
        join
      end else begin
        core_reset();
      end
      reg_read(A_STATUS, value);
      if (!value[0]) fail("STATUS does not show the sweep right after core reset");
      if (k == 2) begin
        if (u_pt.last_loss != 4) fail($sformatf("core reset dropped %0d held beats, expected 4", u_pt.last_loss));
        u_pt.ready_percent = 100;
        core_wait(20);
        u_pt.hold_valid = 0;
        u_pt.ready_percent = 80;
      end
      wait_sweep();
      core_wait(700);
    end
    u_pt.send_percent = 0;
    u_pt.ready_percent = 100;
    drain();
    if (expected_dropped.sum() == 0) fail("no core reset caught a packet in flight");
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, expected_dropped.sum() > 0 ? 32'h8 : 32'h0, "IRQ_STATUS after core resets");
    end_run();
  endtask

  // Ingress reset alone, swept across the transfer of a packet's end through the FIFO
  task automatic test_reset_ing();
    begin_run(1200);
    reset_traffic(1);
    core_wait(2500);
    for (int k = 0; k < 10; k++) begin
      if (k % 2 == 0) wait_packet_end(k % 4);
      else wait_halfword(k % 4, 1);
      #(0.41 + 4.3 * k);
      ingress_reset();
      core_wait(600);
    end
    drain();
    note($sformatf("cut packets by port: %0d %0d %0d %0d", truncated_seen[0], truncated_seen[1], truncated_seen[2],
                   truncated_seen[3]));
    if (truncated_seen.sum() < 4) fail("ingress resets cut fewer than four packets");
    for (int p = 0; p < 4; p++)
      if (truncated_seen[p] > ingress_resets) fail($sformatf("port %0d: more cut packets than resets", p));
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 32'h8, "IRQ_STATUS after ingress resets");
    if (!irq) fail("irq low with the truncation bit set and enabled");
    core_reset();
    check_counters_zero("after core reset");
    end_run();
  endtask

  // Configuration reset with accesses in its first cycles, then downlink resets across a frame
  task automatic test_reset_dl_cfg();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] result;
    realtime accepted;
    begin_run(1500);
    reg_write(A_SCID, 32'h5A);
    reg_write(A_INSERT_ZONE, 32'hC3A5);
    reset_traffic(0);
    core_wait(2000);

    for (int k = 0; k < 3; k++) begin
      core_wait(700 + 97 * k);
      fork
        config_reset();
        begin
          #(20.0 + 7.0 * k);
          reg_write(A_SCID, 32'h21 + k);
          accepted = u_axi.last_write_accept;
        end
        begin
          #(35.0 + 5.0 * k);
          reg_read(A_INSERT_ZONE, read_value);
        end
      join
      if (accepted < config_release_time) fail("AXI write taken during configuration reset");
      if (accepted > config_release_time + 4 * 2 * core_period + 1.0)
        fail($sformatf("AXI write taken %0.1f ns after configuration reset", accepted - config_release_time));
      if (read_value != 0) fail($sformatf("INSERT_ZONE read right after configuration reset returned 0x%08x", read_value));
      reg_expect(A_SCID, 32'h21 + k, "SCID written in the first cycles after configuration reset");
      reg_expect(A_CTRL, 1, "CTRL after configuration reset");
      reg_expect(A_FRAME_TIMEOUT, 32'h1_0000, "FRAME_TIMEOUT after configuration reset");
      reg_expect(A_FLUSH_TIMEOUT, 32'h1000, "FLUSH_TIMEOUT after configuration reset");
      reg_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE after configuration reset");
      reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after configuration reset");
      reg_expect(A_ERR_INJECT, 0, "ERR_INJECT after configuration reset");
      reg_expect(A_STATUS, 0, "STATUS after configuration reset");
      for (int v = 0; v < NUM_VC; v++) reg_expect(A_VC_CONFIG + 4 * v, 32'h1000, "VC_CONFIG after configuration reset");
      reg_write(A_INSERT_ZONE, 32'h1234 + k);
      reg_write(A_FRAME_TIMEOUT, 600);
      reg_write(A_FLUSH_TIMEOUT, 150);
      reg_write(A_IRQ_ENABLE, 32'hF);
    end

    for (int k = 0; k < 8; k++) begin
      int word = k < 6 ? 40 + 37 * k : 256 + k - 6;
      realtime limit = $realtime + 20000.0;
      while (u_dl.words != word) begin
        @(posedge clk_dl);
        #0.1;
        if ($realtime > limit) fail("downlink word count not reached");
      end
      #(0.3 + 6.1 * k);
      downlink_reset();
      core_wait(900);
    end
    drain();
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after downlink resets");
    end_run();
  endtask

  // All resets together, from a random start state
  task automatic test_reset_all();
    logic [31:0] value;
    begin_run(1500);
    reset_traffic(0);
    core_wait(2000);
    for (int k = 0; k < 4; k++) begin
      core_wait(1200 + $urandom_range(400));
      #($urandom_range(8000) * 0.001);
      all_resets(reset_length, k == 3);
      reg_read(A_STATUS, value);
      if (!value[0]) fail("STATUS does not show the sweep right after the resets");
      check_reset_values("after all resets");
      wait_sweep();
      reg_write(A_IRQ_ENABLE, 32'hF);
      reg_write(A_FRAME_TIMEOUT, 600);
      reg_write(A_FLUSH_TIMEOUT, 150);
      core_wait(800);
    end
    u_pt.send_percent = 0;
    u_pt.ready_percent = 100;
    drain();
    check_counters();
    check_clean();
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after the resets");
    end_run();
  endtask

  // A run is one test, or several in turn (+test=ecc,scrub_hold), each from
  // a reset of every domain. One process per test keeps each one small
  // enough to compile quickly.
  string tests [$];
  string selected = "";
  event test_start;
  int tests_passed = 0;

  initial begin
    string list;
    int start = 0;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[i]) begin
      if (!(tests[i] inside {"workload", "packets", "reset_core", "reset_ing", "reset_dl_cfg", "reset_all", "ecc",
                             "short_flush", "classes", "full_buffer", "axi", "backpressure", "scrub_hold", "last_read"})) begin
        test_name = list;
        fail($sformatf("unknown test %s", tests[i]));
      end
    end

    #0.1;
    foreach (tests[i]) begin
      if (i > 0) restart();
      test_name = tests[i];
      selected = tests[i];
      -> test_start;
      wait (tests_passed == i + 1);
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish(0);
  end

  initial forever begin
    @(test_start);
    if (selected == "workload") test_workload();
  end
  initial forever begin
    @(test_start);
    if (selected == "packets") test_packets();
  end
  initial forever begin
    @(test_start);
    if (selected == "reset_core") test_reset_core();
  end
  initial forever begin
    @(test_start);
    if (selected == "reset_ing") test_reset_ing();
  end
  initial forever begin
    @(test_start);
    if (selected == "reset_dl_cfg") test_reset_dl_cfg();
  end
  initial forever begin
    @(test_start);
    if (selected == "reset_all") test_reset_all();
  end
  initial forever begin
    @(test_start);
    if (selected == "ecc") test_ecc();
  end
  initial forever begin
    @(test_start);
    if (selected == "short_flush") test_short_flush();
  end
  initial forever begin
    @(test_start);
    if (selected == "classes") test_classes();
  end
  initial forever begin
    @(test_start);
    if (selected == "full_buffer") test_full_buffer();
  end
  initial forever begin
    @(test_start);
    if (selected == "axi") test_axi();
  end
  initial forever begin
    @(test_start);
    if (selected == "backpressure") test_backpressure();
  end
  initial forever begin
    @(test_start);
    if (selected == "scrub_hold") test_scrub_hold();
  end
  initial forever begin
    @(test_start);
    if (selected == "last_read") test_last_read();
  end

endmodule
