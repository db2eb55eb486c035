diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-27 22:29:51.811896327 +0000
+++ b/tb/run.sh	2026-12-27 22:31:30.313369602 +0000
@@ -61,6 +61,11 @@
   "+test=full_buffer"
   "+test=axi,log_meet"
   "+test=backpressure"
+  "+test=dl_reset_gapless"
+  "+test=flush_cell_wait"
+  "+test=axi_response_wait"
+  "+test=reset_edges"
+  "+test=test_mode_ports"
 )
 
 # Named tests only, when given. A test that shares a run brings the whole run.
diff -ruN a/tb/tb_axi_master.sv b/tb/tb_axi_master.sv
--- a/tb/tb_axi_master.sv	2026-12-27 22:29:51.812545585 +0000
+++ b/tb/tb_axi_master.sv	2026-12-27 22:29:51.830244900 +0000
@@ -65,12 +65,19 @@
     rready = 0;
   end
 
+  // With direct set, the request queues stand still and a test drives the
+  // channels through the direct tasks below
+  bit direct = 0;
+
   always @(posedge clk) begin
     if (rst_n) checking = monitors_on;
     if (checking && !rst_n && $realtime != cfg_fall && (awready || wready || arready || bvalid || rvalid))
       fail($sformatf("AXI slave active during configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                      awready, wready, arready, bvalid, rvalid));
+    if (!direct) queue_step();
+  end
 
+  task automatic queue_step();
     // Every response within 16 cycles of its request
     if (rst_n && (write_state == 2 || (write_state == 1 && (awvalid || address_done) && (wvalid || data_done))))
       write_edges++;
@@ -161,7 +168,7 @@
       if (result_wait == 0) rready <= 1;
       else result_wait--;
     end
-  end
+  endtask
 
   // Delay: bits [1:0] before the address, [3:2] before the data, [5:4] before bready or rready
   task automatic write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe,
@@ -204,4 +211,113 @@
     return write_state == 0 && read_state == 0 && write_addr.size() == 0 && read_addr.size() == 0;
   endfunction
 
+  // From a request's handshake until its response has been taken, the slave
+  // is not ready for another request on that path. A request in the edge
+  // that takes the response is allowed.
+  bit ready_rule = 0;
+  bit address_open = 0;
+  bit data_open = 0;
+  bit read_open = 0;
+  realtime write_open_time = 0;
+  realtime read_open_time = 0;
+
+  always @(posedge clk) begin
+    bit response_taken;
+    bit result_taken;
+    response_taken = bvalid && bready;
+    result_taken = rvalid && rready;
+    if (!rst_n || !ready_rule) begin
+      address_open = 0;
+      data_open = 0;
+      read_open = 0;
+    end else begin
+      if (address_open && awready && !response_taken)
+        fail($sformatf("s_axi_awready high while the write taken at %0.3f ns waits for its response", write_open_time));
+      if (data_open && wready && !response_taken)
+        fail($sformatf("s_axi_wready high while the write taken at %0.3f ns waits for its response", write_open_time));
+      if (read_open && arready && !result_taken)
+        fail($sformatf("s_axi_arready high while the read taken at %0.3f ns waits for its response", read_open_time));
+      if (response_taken) begin
+        address_open = 0;
+        data_open = 0;
+      end
+      if (result_taken) read_open = 0;
+      if (awvalid && awready) begin
+        address_open = 1;
+        write_open_time = $realtime;
+      end
+      if (wvalid && wready) begin
+        data_open = 1;
+        write_open_time = $realtime;
+      end
+      if (arvalid && arready) begin
+        read_open = 1;
+        read_open_time = $realtime;
+      end
+    end
+  end
+
+  // Direct channels. Each handshake is stamped with the time of its edge.
+  realtime response_time [$];
+  logic [1:0] response_status [$];
+  realtime result_time [$];
+  logic [31:0] result_data [$];
+  logic [1:0] result_status [$];
+
+  always @(posedge clk) begin
+    if (direct && bvalid && bready) begin
+      response_time.push_back($realtime);
+      response_status.push_back(bresp);
+    end
+    if (direct && rvalid && rready) begin
+      result_time.push_back($realtime);
+      result_data.push_back(rdata);
+      result_status.push_back(rresp);
+    end
+  end
+
+  // Direct requests are offered and withdrawn 1 ns after a clk_cfg edge, so
+  // they must be called at such a moment. A write offers its address and data
+  // together and returns the time of the edge that took the later of the two.
+  task automatic direct_write(input logic [11:0] addr, input logic [31:0] value, output realtime taken);
+    bit address_taken = 0;
+    bit data_taken = 0;
+    awaddr = addr;
+    awvalid = 1;
+    wdata = value;
+    wstrb = 4'hF;
+    wvalid = 1;
+    while (!address_taken || !data_taken) begin
+      @(posedge clk);
+      if (awvalid && awready) begin
+        address_taken = 1;
+        taken = $realtime;
+      end
+      if (wvalid && wready) begin
+        data_taken = 1;
+        taken = $realtime;
+      end
+      #1.0;
+      if (address_taken) awvalid = 0;
+      if (data_taken) wvalid = 0;
+    end
+  endtask
+
+  task automatic direct_read(input logic [11:0] addr, output realtime taken);
+    araddr = addr;
+    arvalid = 1;
+    forever begin
+      @(posedge clk);
+      if (arvalid && arready) break;
+    end
+    taken = $realtime;
+    #1.0;
+    arvalid = 0;
+  endtask
+
+  task automatic direct_ready(bit response, bit result);
+    bready = response;
+    rready = result;
+  endtask
+
 endmodule
diff -ruN a/tb/tb_downlink.sv b/tb/tb_downlink.sv
--- a/tb/tb_downlink.sv	2026-12-27 22:29:51.812682124 +0000
+++ b/tb/tb_downlink.sv	2026-12-27 22:29:51.830701606 +0000
@@ -33,6 +33,7 @@
   int partial_offset [NUM_VC][$];
   int partial_length [NUM_VC];
   bit partial_idle [NUM_VC];
+  longint zone_base [NUM_VC];
 
   initial begin
     ready = 0;
@@ -41,6 +42,7 @@
       in_sync[v] = 0;
       partial_length[v] = 0;
       partial_idle[v] = 0;
+      zone_base[v] = 0;
     end
   end
 
@@ -127,6 +129,10 @@
       if (partial_idle[channel]) idle_byte[d] = 1;
       if (n == 6) partial_length[channel] = {partial[channel][4], partial[channel][5]} + 7;
       if (n >= 6 && n == partial_length[channel]) begin
+        if (stream_trace_on)
+          stream_trace[channel].push_back('{idle: partial_idle[channel], length: 17'(n),
+                                            serial: {partial[channel][2][5:0], partial[channel][3]},
+                                            first: 40'(zone_base[channel] + d - n + 1)});
         if (partial_idle[channel]) idle_packet_received(channel, partial[channel]);
         else packet_received(channel, partial[channel], partial_bad[channel], partial_offset[channel]);
         partial[channel].delete();
@@ -192,6 +198,7 @@
       if (fhp == FHP_IDLE) fail($sformatf("VC %0d frame with the idle first-header pointer", vc));
       count_check(vc, count);
       extract(vc, fhp, frame_bad);
+      zone_base[vc] += ZONE_BYTES;
       frames_data[vc]++;
       frames_since[vc]++;
     end else begin
@@ -225,14 +232,20 @@
   realtime offer_deadline = 6000.0;
   bit was_dl_reset = 0;
   bit was_core_reset = 0;
+  int core_reset_edges = 0;
 
   always @(posedge clk) begin
     bit handshake;
     handshake = valid && ready;
 
-    // Resets: no word offered, frame in progress dropped
+    // Resets: no word offered, frame in progress dropped. The core reset
+    // reaches the output registers through a synchronizer on clk_dl, so
+    // dl_valid may stay high up to the third rising edge after the pin falls.
     if (!rst_core_n) begin
-      if (checking && valid && $realtime != core_fall) fail("dl_valid high during core reset");
+      if (!was_core_reset) core_reset_edges = 0;
+      if ($realtime != core_fall) core_reset_edges++;
+      if (checking && valid && core_reset_edges > 3)
+        fail($sformatf("dl_valid high at clk_dl edge %0d of a core reset", core_reset_edges));
       if (!was_core_reset) begin
         words = 0;
         for (int v = 0; v < 64; v++) next_count[v] = 0;
diff -ruN a/tb/tb_probes.sv b/tb/tb_probes.sv
--- a/tb/tb_probes.sv	2026-12-27 22:29:51.813425597 +0000
+++ b/tb/tb_probes.sv	2026-12-27 22:29:51.831092829 +0000
@@ -114,3 +114,61 @@
   .evt_reader_uncorrectable (evt_reader_uncorrectable),
   .evt_scrub_uncorrectable  (evt_scrub_uncorrectable)
 );
+
+// Core-side outputs sampled by the packers and the framer, which may change
+// only at a rising clk_core edge or as the core reset pin falls
+module tb_port_fifo_edges (
+  input logic        clk_core,
+  input logic        fifo_valid,
+  input logic [16:0] fifo_data
+);
+
+  int index;
+  realtime rise = -1.0;
+
+  initial begin
+    index = vcb_tb_pkg::port_probes;
+    vcb_tb_pkg::port_probes++;
+  end
+
+  always @(posedge clk_core) rise = $realtime;
+
+  always @(fifo_valid or fifo_data) begin
+    vcb_tb_pkg::port_fifo_valid[index] = fifo_valid;
+    if (vcb_tb_pkg::edge_watch && $realtime != rise && $realtime != vcb_tb_pkg::core_fall)
+      vcb_tb_pkg::fail($sformatf("%m: port FIFO output changed to valid %b, data 0x%05x %0.3f ns after a rising clk_core edge",
+                                 fifo_valid, fifo_data, $realtime - rise));
+  end
+
+endmodule
+
+bind ing_port tb_port_fifo_edges u_fifo_edges (
+  .clk_core   (clk_core),
+  .fifo_valid (fifo_valid),
+  .fifo_data  (fifo_data)
+);
+
+module tb_output_fifo_edges (
+  input logic clk_core,
+  input logic ofifo_full
+);
+
+  realtime rise = -1.0;
+
+  initial vcb_tb_pkg::output_probes++;
+
+  always @(posedge clk_core) rise = $realtime;
+
+  always @(ofifo_full) begin
+    vcb_tb_pkg::output_fifo_full = ofifo_full;
+    if (vcb_tb_pkg::edge_watch && $realtime != rise && $realtime != vcb_tb_pkg::core_fall)
+      vcb_tb_pkg::fail($sformatf("%m: ofifo_full changed to %b %0.3f ns after a rising clk_core edge", ofifo_full,
+                                 $realtime - rise));
+  end
+
+endmodule
+
+bind dl_out tb_output_fifo_edges u_output_edges (
+  .clk_core   (clk_core),
+  .ofifo_full (ofifo_full)
+);
diff -ruN a/tb/vcb_tb.sv b/tb/vcb_tb.sv
--- a/tb/vcb_tb.sv	2026-12-27 22:29:51.813766975 +0000
+++ b/tb/vcb_tb.sv	2026-12-27 22:36:55.617001538 +0000
@@ -230,14 +230,21 @@
     if (watchdog_time > 0 && $realtime > watchdog_time) fail("watchdog: the run did not finish in time");
   end
 
-  // Ingress ports while the logic behind them is in reset, and their recovery
+  // Ingress ports while the logic behind them is in reset, and their recovery.
+  // The core reset reaches each port FIFO's write side through a synchronizer
+  // on clk_ing, so ingN_ready may stay high up to the third rising edge after
+  // the pin falls.
   realtime ing_deadline = 0;
   logic [3:0] ing_seen_ready = 0;
+  int core_reset_edges = 0;
   always @(posedge clk_ing) begin
+    if (rst_core_n) core_reset_edges = 0;
+    else if ($realtime != core_fall) core_reset_edges++;
     if (checking && $realtime != ing_fall && $realtime != core_fall) begin
       for (int p = 0; p < 4; p++) begin
         if (ing_ready[p] && !rst_ing_n) fail($sformatf("ing%0d_ready high during ingress reset", p));
-        if (ing_ready[p] && !rst_core_n) fail($sformatf("ing%0d_ready high during core reset", p));
+        if (ing_ready[p] && !rst_core_n && core_reset_edges > 3)
+          fail($sformatf("ing%0d_ready high at clk_ing edge %0d of a core reset", p, core_reset_edges));
         if (ing_ready[p] && rst_core_n && $realtime < core_release_time + 512 * core_period)
           fail($sformatf("ing%0d_ready high %0.1f ns after core reset, inside the initialization sweep", p,
                          $realtime - core_release_time));
@@ -251,6 +258,64 @@
       fail($sformatf("ingN_ready did not rise after reset (ports seen ready: %b)", ing_seen_ready));
   end
 
+  // Last rising edge of each clock
+  realtime core_rise = -100.0;
+  realtime ing_rise = -100.0;
+  realtime dl_rise = -100.0;
+  always @(posedge clk_core) core_rise = $realtime;
+  always @(posedge clk_ing) ing_rise = $realtime;
+  always @(posedge clk_dl) dl_rise = $realtime;
+
+  // With edge_watch set, the ingress and downlink pins change only in the
+  // time step of a rising edge of their own clock, or as their own domain's
+  // reset pin falls
+  always @(ing_ready) begin
+    if (edge_watch && $realtime != ing_rise && $realtime != ing_fall)
+      fail($sformatf("ingN_ready changed to %b %0.3f ns after a rising clk_ing edge", ing_ready, $realtime - ing_rise));
+  end
+
+  always @(dl_valid or dl_sof or dl_data) begin
+    if (edge_watch && $realtime != dl_rise && $realtime != dl_fall)
+      fail($sformatf("dl_valid %b, dl_sof %b, dl_data 0x%08x changed %0.3f ns after a rising clk_dl edge", dl_valid,
+                     dl_sof, dl_data, $realtime - dl_rise));
+  end
+
+  // With gapless_watch set, every clk_dl cycle with dl_ready high carries a
+  // word from the first dl_sof after a downlink reset on. The check samples at
+  // the falling edge, where the word of the next rising edge is already
+  // offered, and counts the words taken at the rising edges.
+  bit gapless_watch = 0;
+  bit gapless_started = 0;
+  int gapless_resets = 0;
+  int gapless_word = 0;
+  int gapless_frame = 0;
+  realtime gapless_release = 0;
+
+  always @(posedge clk_dl) begin
+    if (gapless_started && dl_valid && dl_ready) begin
+      gapless_word++;
+      if (gapless_word == DL_WORDS) begin
+        gapless_word = 0;
+        gapless_frame++;
+      end
+    end
+  end
+
+  always @(negedge clk_dl) begin
+    if (!gapless_watch || !rst_dl_n) begin
+      gapless_started = 0;
+    end else begin
+      if (!gapless_started && dl_valid && dl_sof) begin
+        gapless_started = 1;
+        gapless_word = 0;
+        gapless_frame = 0;
+      end
+      if (gapless_started && dl_ready && !dl_valid)
+        fail($sformatf("dl_valid low for word %0d of frame %0d after downlink reset %0d, %0.1f ns after the release",
+                       gapless_word, gapless_frame, gapless_resets, $realtime - gapless_release));
+    end
+  end
+
   // Interrupt stays low while nothing is expected to raise it, and in configuration reset
   bit irq_quiet = 0;
   always @(posedge clk_cfg) begin
@@ -583,6 +648,10 @@
     damaged_words_allowed = 0;
     damaged_words_seen = 0;
     idle_packets_seen = 0;
+    edge_watch = 0;
+    gapless_watch = 0;
+    stream_trace_on = 0;
+    test_mode = 0;
     repeat (2) @(posedge clk_dl);
   endtask
 
@@ -2824,6 +2893,483 @@
     end_run();
   endtask
 
+  // Downlink resets against the frame behind the one on the downlink. Each
+  // round holds dl_ready low for 1 to 8 us from word 100 of a frame, so the
+  // output FIFO fills and the reader works ahead, and then lets the downlink
+  // run. The reset falls when that frame is 84% to 98% out (words 218 to
+  // 253), where the framer has begun the next frame or is about to. The
+  // moment moves by 1.3 ns a round across that range, so the reset meets many
+  // phases of clk_dl against clk_core near each word. From the first word
+  // after each release, every frame must run without a gap.
+  task automatic test_dl_reset_gapless();
+    localparam int RESETS = 560;
+    localparam real FIRST = 0.84 * DL_WORDS * 20.0;
+    localparam real RANGE = 0.14 * DL_WORDS * 20.0;
+    realtime limit;
+    begin_run(6000);
+    reg_write(A_IRQ_ENABLE, 32'hF);
+    irq_quiet = 1;
+    simple_mapping();
+    reg_write(A_FRAME_TIMEOUT, 600);
+    reg_write(A_FLUSH_TIMEOUT, 150);
+    for (int p = 0; p < 4; p++) begin
+      ing_min_length[p] = 7;
+      ing_max_length[p] = 600;
+      ing_enable[p] = 1;
+    end
+    while (frames_data.sum() < 4) core_wait(100);
+    gapless_watch = 1;
+
+    for (int round = 0; round < RESETS; round++) begin
+      realtime offset = FIRST + RANGE * round / RESETS;
+      int word = int'($floor(offset / 20.0));
+      realtime phase = offset - 20.0 * word;
+      realtime hold = (round % 8 == 7) ? 1000.0 + 1000.0 * ((round / 8) % 8) : 1000.0;
+      limit = $realtime + 20000.0 + hold;
+      do begin
+        @(posedge clk_dl);
+        #0.1;
+        if ($realtime > limit) fail("downlink word count not reached");
+      end while (u_dl.words != 100);
+      dl_hold = 1;
+      #(hold);
+      dl_hold = 0;
+      do begin
+        @(posedge clk_dl);
+        #0.1;
+        if ($realtime > limit) fail("downlink word count not reached");
+      end while (u_dl.words != word);
+      #(phase);
+      gapless_resets++;
+      downlink_reset();
+      gapless_release = $realtime;
+    end
+
+    // The frame after the last release
+    core_wait(1400);
+    gapless_watch = 0;
+    note($sformatf("%0d downlink resets at frame words 218 to 253, and no gap on the downlink after any of them",
+                   gapless_resets));
+    drain();
+    check_counters();
+    check_clean();
+    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after downlink resets");
+    end_run();
+  endtask
+
+  // Channel 0 at its cell limit with no open cell, and bytes behind it that
+  // wait for the next cell while dl_ready is low. The lead packet fills the
+  // 64th cell, the probe puts `spill` bytes into the awaited cell, and the
+  // next packet follows at once. Those bytes were never written to a cell
+  // before it was allocated, so the cell's idle timer starts only then, and
+  // the next packet must follow them in the same cell.
+  task automatic cell_wait_case(int flush_time, int lead_length, int probe_length, int serial);
+    packet lead = make_packet(0, 1, lead_length, serial);
+    packet probe = make_packet(0, 1, probe_length, serial + 1);
+    packet follower = make_packet(0, 1, 20, serial + 2);
+    int spill = (lead_length + probe_length) % 64;
+    int at = -1;
+    stream_item item;
+    stream_item next_item;
+    realtime limit;
+    if ((lead_length + probe_length - spill) / 64 != VC_CELL_LIMIT) fail("cell wait case does not fill the cell limit");
+    reg_write(A_FLUSH_TIMEOUT, flush_time);
+    dl_hold = 1;
+    core_wait(400);
+    stream_trace[0].delete();
+    ing_plan[0].push_back(lead);
+    ing_plan[0].push_back(probe);
+    ing_plan[0].push_back(follower);
+
+    // 40 us with dl_ready low, far past the flush timeout
+    core_wait(4800);
+    if (ing_busy[0] || ing_plan[0].size() > 0) fail("port 0 did not take the packets behind the cell limit");
+    dl_hold = 0;
+    limit = $realtime + 100000.0;
+    while (expected[0].size() > 0) begin
+      core_wait(100);
+      if ($realtime > limit) fail("the packets behind the cell limit were not delivered");
+    end
+
+    foreach (stream_trace[0][i])
+      if (!stream_trace[0][i].idle && stream_trace[0][i].serial == 14'(serial + 1) && stream_trace[0][i].length == probe_length)
+        at = i;
+    if (at < 0 || at + 1 >= stream_trace[0].size()) begin
+      fail($sformatf("the %0d-byte probe and the packet after it are not in the channel 0 stream", probe_length));
+      return;
+    end
+    item = stream_trace[0][at];
+    next_item = stream_trace[0][at + 1];
+    if ((item.first + probe_length) % 64 != spill)
+      fail($sformatf("the %0d-byte probe ends at cell offset %0d, expected %0d in the cell after the limit", probe_length,
+                     (item.first + probe_length) % 64, spill));
+    if (next_item.idle)
+      fail($sformatf("flush timeout %0d: a %0d-byte idle packet follows the %0d bytes that waited for the cell after the limit",
+                     flush_time, next_item.length, spill));
+    if (next_item.serial != 14'(serial + 2) || next_item.first != item.first + probe_length)
+      fail($sformatf("the packet after the %0d-byte probe starts %0d bytes after it", probe_length,
+                     next_item.first - item.first - probe_length));
+    note($sformatf("flush timeout %0d: the next packet follows the %0d bytes that waited for the cell after the limit",
+                   flush_time, spill));
+  endtask
+
+  task automatic test_flush_cell_wait();
+    begin_run(900);
+    reg_write(A_IRQ_ENABLE, 32'hF);
+    irq_quiet = 1;
+    simple_mapping();
+    reg_write(A_FRAME_TIMEOUT, 1000);
+    stream_trace_on = 1;
+
+    // A 64-cell packet and a 7-byte packet at the start of the awaited cell,
+    // then a packet that spills 6 and one that spills 7 bytes into it
+    cell_wait_case(300, VC_CELL_LIMIT * 64, 7, 100);
+    cell_wait_case(200, VC_CELL_LIMIT * 64 - 32, 38, 200);
+    cell_wait_case(400, VC_CELL_LIMIT * 64 - 32, 39, 300);
+    stream_trace_on = 0;
+
+    drain();
+    check_counters();
+    check_clean();
+    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS");
+    end_run();
+  endtask
+
+  // One trial of AXI requests behind waiting responses, all on SCID. A write
+  // of `first` is offered alone. In the cycle after it is taken a write of
+  // `second` is offered, and a read with it or `read_delay` cycles later.
+  // bready is driven high from the clk_cfg edge `response_edge` after the
+  // first write was taken, and rready from `result_edge`. With `held` set, a
+  // read offered before the first write keeps the read channel waiting on its
+  // response until then. Returns -1, 0 or 1 when the read was taken before,
+  // with or after the second write.
+  //
+  // A read taken in the same edge as the write, or after it, must return the
+  // new value. One taken before it may return either value, because the order
+  // of a read and a later write is free.
+  task automatic overlap_trial(int response_edge, int result_edge, bit held, int read_delay, logic [7:0] previous,
+                               logic [7:0] first, logic [7:0] second, output int order);
+    realtime held_taken;
+    realtime first_taken;
+    realtime second_taken;
+    realtime read_taken;
+    int results = held ? 2 : 1;
+    int last_edge = response_edge > result_edge ? response_edge : result_edge;
+    logic [31:0] got;
+    string when;
+    realtime limit;
+    u_axi.response_time.delete();
+    u_axi.response_status.delete();
+    u_axi.result_time.delete();
+    u_axi.result_data.delete();
+    u_axi.result_status.delete();
+    shadow_write(A_SCID, first, 4'hF);
+    shadow_write(A_SCID, second, 4'hF);
+    @(posedge clk_cfg);
+    #1.0;
+    u_axi.direct_ready(0, 0);
+    fork
+      if (held) u_axi.direct_read(A_SCID, held_taken);
+      begin
+        if (held) begin
+          repeat (3) @(posedge clk_cfg);
+          #1.0;
+        end
+        u_axi.direct_write(A_SCID, first, first_taken);
+        fork
+          u_axi.direct_write(A_SCID, second, second_taken);
+          begin
+            repeat (read_delay) begin
+              @(posedge clk_cfg);
+              #1.0;
+            end
+            u_axi.direct_read(A_SCID, read_taken);
+          end
+          for (int edge_index = 0; edge_index <= last_edge; edge_index++) begin
+            u_axi.direct_ready(edge_index >= response_edge, edge_index >= result_edge);
+            if (edge_index < last_edge) begin
+              @(posedge clk_cfg);
+              #1.0;
+            end
+          end
+        join
+      end
+    join
+    limit = $realtime + 40 * 2 * core_period;
+    while (u_axi.response_time.size() < 2 || u_axi.result_time.size() < results) begin
+      @(posedge clk_cfg);
+      if ($realtime > limit) fail("AXI responses missing behind a waiting response");
+    end
+    #1.0;
+    u_axi.direct_ready(0, 0);
+    repeat (2) @(posedge clk_cfg);
+
+    order = read_taken < second_taken ? -1 : read_taken == second_taken ? 0 : 1;
+    got = u_axi.result_data[results - 1];
+    foreach (u_axi.response_status[i])
+      if (u_axi.response_status[i] != 2'b00) fail($sformatf("write of SCID answered 0x%0x", u_axi.response_status[i]));
+    foreach (u_axi.result_status[i])
+      if (u_axi.result_status[i] != 2'b00) fail($sformatf("read of SCID answered 0x%0x", u_axi.result_status[i]));
+    if (held && u_axi.result_data[0] != previous)
+      fail($sformatf("read of SCID taken before both writes returned 0x%08x, expected 0x%02x", u_axi.result_data[0], previous));
+    if (order == 0) when = "in the same edge as";
+    else if (order > 0) when = "after";
+    else when = "before";
+    if (got != second && !(order < 0 && got == first))
+      fail($sformatf("read of SCID taken %s the write of 0x%02x (bready from edge %0d, rready from edge %0d) returned 0x%08x",
+                     when, second, response_edge, result_edge, got));
+  endtask
+
+  task automatic test_axi_response_wait();
+    int response_edges [3] = '{2, 4, 7};
+    int orders [3] = '{0, 0, 0};
+    logic [7:0] value = 8'h5A;
+    logic [7:0] first;
+    int order;
+    int trial = 0;
+    begin_run(900);
+    reg_write(A_SCID, value);
+    u_axi.direct = 1;
+    u_axi.ready_rule = 1;
+
+    // Read channel free: bready and rready held low for 0 to 8 cycles of the
+    // response, the read offered with the second write or a cycle later
+    for (int edge_index = 1; edge_index <= 9; edge_index++) begin
+      for (int read_delay = 0; read_delay <= 1; read_delay++) begin
+        first = 8'(16 * trial + 3);
+        overlap_trial(edge_index, edge_index, 0, read_delay, value, first, ~first, order);
+        orders[order + 1]++;
+        value = ~first;
+        trial++;
+      end
+    end
+
+    // Read channel held by a waiting response, released two cycles before to
+    // two cycles after the write channel
+    foreach (response_edges[i]) begin
+      for (int shift = -2; shift <= 2; shift++) begin
+        first = 8'(16 * trial + 3);
+        overlap_trial(response_edges[i], response_edges[i] + shift, 1, 0, value, first, ~first, order);
+        orders[order + 1]++;
+        value = ~first;
+        trial++;
+      end
+    end
+    u_axi.ready_rule = 0;
+    u_axi.direct = 0;
+    note($sformatf("%0d trials: the read taken before the second write %0d times, with it %0d times, after it %0d times",
+                   trial, orders[0], orders[1], orders[2]));
+    if (orders[1] == 0) fail("no trial took the second write and the read in the same edge");
+    reg_expect(A_SCID, value, "SCID after the trials");
+
+    // A few packets, whose frames carry the last value
+    for (int p = 0; p < 4; p++) ing_plan[p].push_back(make_packet(p, 16 * p + 1, 100, p));
+    drain();
+    check_counters();
+    end_run();
+  endtask
+
+  // Waits for a moment at least 1 ns from every rising edge of clk_core,
+  // clk_ing and clk_dl, at which the outputs that the reset of `domain` (0
+  // core, 1 ingress, 2 downlink) clears in other domains are active, so that
+  // the reset changes them
+  task automatic quiet_moment(int domain);
+    realtime limit = $realtime + 20000.0;
+    realtime last [3];
+    realtime period [3];
+    bit ready;
+    period = '{core_period, 10.0, 20.0};
+    forever begin
+      #0.25;
+      if ($realtime > limit) fail("no moment away from the clock edges with the outputs active");
+      last = '{core_rise, ing_rise, dl_rise};
+      ready = 1;
+      for (int c = 0; c < 3; c++)
+        if ($realtime - last[c] < 1.0 || last[c] + period[c] - $realtime < 1.0) ready = 0;
+      case (domain)
+        0: ready = ready && ing_ready != 0 && dl_valid;
+        1: ready = ready && (port_fifo_valid[0] || port_fifo_valid[1] || port_fifo_valid[2] || port_fifo_valid[3]);
+        default: ready = ready && !output_fifo_full;
+      endcase
+      if (ready) break;
+    end
+  endtask
+
+  // Each reset alone in mid-traffic, away from the clock edges. The signals
+  // that the reset clears in another domain (ingN_ready and the downlink pins
+  // for the core reset, the port FIFO outputs for the ingress reset, the
+  // output FIFO's full flag for the downlink reset) may change only at a
+  // rising edge of their own clock, and they must be cleared before the
+  // reset ends.
+  task automatic test_reset_edges();
+    int intact_before;
+    int ing_edges = 0;
+    int dl_edges = 0;
+    realtime limit;
+    begin_run(1500);
+    if (port_probes != 4 || output_probes != 1)
+      fail($sformatf("reset_edges needs the edge probes on the four port FIFOs and the output FIFO (%0d and %0d bound)",
+                     port_probes, output_probes));
+    reset_traffic(1);
+    core_wait(2500);
+    edge_watch = 1;
+    for (int round = 0; round < 6; round++) begin
+      case (round % 3)
+        0: begin
+          quiet_moment(0);
+          intact_before = intact_seen.sum();
+          fork
+            core_reset();
+            while (ing_ready != 0) begin
+              @(posedge clk_ing);
+              #0.1;
+              ing_edges++;
+            end
+            while (dl_valid) begin
+              @(posedge clk_dl);
+              #0.1;
+              dl_edges++;
+            end
+          join
+          note($sformatf("ingN_ready low from clk_ing edge %0d and dl_valid from clk_dl edge %0d of the core reset",
+                         ing_edges, dl_edges));
+          ing_edges = 0;
+          dl_edges = 0;
+          wait_sweep();
+          limit = $realtime + 60000.0;
+          while (intact_seen.sum() == intact_before) begin
+            core_wait(100);
+            if ($realtime > limit) fail("no packet delivered within 60 us of the core reset's sweep");
+          end
+        end
+        1: begin
+          quiet_moment(1);
+          fork
+            ingress_reset();
+            begin
+              #40.0;
+              if (port_fifo_valid[0] || port_fifo_valid[1] || port_fifo_valid[2] || port_fifo_valid[3])
+                fail("port FIFO output valid 40 ns into an ingress reset");
+            end
+          join
+          core_wait(600);
+        end
+        default: begin
+          quiet_moment(2);
+          fork
+            downlink_reset();
+            begin
+              #40.0;
+              if (!output_fifo_full) fail("output FIFO not full 40 ns into a downlink reset");
+            end
+          join
+          core_wait(900);
+        end
+      endcase
+    end
+    edge_watch = 0;
+
+    // Every packet whose header was taken after the sweep arrives
+    u_pt.send_percent = 0;
+    u_pt.ready_percent = 100;
+    drain();
+    check_counters();
+    check_clean();
+    end_run();
+  endtask
+
+  // Test mode
+
+  // One packet on every port, pass-through beats beside them, and every
+  // packet delivered once
+  task automatic mode_round(int round, string when);
+    int delivered_before [4];
+    int beats_held = u_pt.pending.size();
+    int beats_sent = u_pt.sent;
+    int beats_received = u_pt.received;
+    for (int p = 0; p < 4; p++) delivered_before[p] = intact_seen[p];
+    u_pt.send_percent = 50;
+    u_pt.ready_percent = 70;
+    for (int p = 0; p < 4; p++)
+      ing_plan[p].push_back(make_packet(p, 16 * p + 1, 60 + 37 * p + 3 * round, 3000 + 4 * round + p));
+    drain(100);
+
+    u_pt.send_percent = 0;
+    u_pt.ready_percent = 100;
+    core_wait(20);
+    beats_sent = u_pt.sent - beats_sent;
+    beats_received = u_pt.received - beats_received;
+    if (beats_sent == 0 || beats_received != beats_held + beats_sent || u_pt.pending.size() != 0)
+      fail($sformatf("pass-through took %0d beats and delivered %0d %s", beats_sent, beats_received, when));
+    for (int p = 0; p < 4; p++)
+      if (intact_seen[p] != delivered_before[p] + 1)
+        fail($sformatf("port %0d delivered %0d packets %s, expected 1", p, intact_seen[p] - delivered_before[p], when));
+    check_counters();
+    check_clean();
+  endtask
+
+  // With test_mode high the reset pins act on their domains directly, so a
+  // core reset clears ingN_ready and dl_valid at once instead of at the far
+  // side's second or third clock edge
+  task automatic test_mode_ports();
+    logic [31:0] value;
+    u_pt.send_percent = 0;
+    u_pt.ready_percent = 100;
+    test_mode = 1;
+    begin_run(600);
+    check_reset_values("after the resets in test mode");
+
+    // Register access
+    reg_write(A_SCID, 32'h3C);
+    reg_write(A_INSERT_ZONE, 32'h0000_A55A);
+    reg_write(A_INSERT_ZONE, 32'h0000_C300, 4'b0010);
+    reg_write(A_VC_CONFIG + 4 * 2, 32'h0801);
+    reg_write(A_IRQ_ENABLE, 32'hF);
+    reg_write(A_FRAME_TIMEOUT, 400);
+    reg_write(A_FLUSH_TIMEOUT, 100);
+    simple_mapping();
+    reg_expect(A_VERSION, VERSION_VALUE, "VERSION in test mode");
+    reg_expect(A_SCID, 32'h3C, "SCID in test mode");
+    reg_expect(A_INSERT_ZONE, 32'h0000_C35A, "INSERT_ZONE after a write of byte 1");
+    reg_expect(A_VC_CONFIG + 4 * 2, 32'h0801, "VC_CONFIG[2] in test mode");
+    reg_expect(A_APID_ENTRY + 16 * 3, 32'h8000_0031, "APID_ENTRY[3][0] in test mode");
+    reg_expect(A_IRQ_ENABLE, 32'hF, "IRQ_ENABLE in test mode");
+    irq_quiet = 1;
+    mode_round(0, "after the resets");
+
+    // Core reset alone
+    fork
+      core_reset();
+      begin
+        #0.1;
+        if (ing_ready != 0) fail($sformatf("ingN_ready %b as a core reset is asserted in test mode", ing_ready));
+        if (dl_valid) fail("dl_valid high as a core reset is asserted in test mode");
+        if (cmp_ready || mmc_valid) fail("pass-through handshake high as a core reset is asserted in test mode");
+      end
+    join
+    reg_read(A_STATUS, value);
+    if (!value[0]) fail("STATUS does not show the sweep right after a core reset in test mode");
+    reg_expect(A_SCID, 32'h3C, "SCID after a core reset");
+    wait_sweep();
+    mode_round(1, "after a core reset");
+
+    // Ingress reset alone
+    ingress_reset();
+    mode_round(2, "after an ingress reset");
+
+    // Downlink reset alone
+    downlink_reset();
+    mode_round(3, "after a downlink reset");
+
+    // Configuration reset alone. The APID tables are cleared, and APID 16p+1
+    // still goes to local channel 0 of its port.
+    irq_quiet = 0;
+    config_reset();
+    check_reset_values("after a configuration reset in test mode");
+    mode_round(4, "after a configuration reset");
+    end_run();
+  endtask
+
   // A run is one test, or several in turn (+test=ecc,scrub_hold), each from
   // a reset of every domain. One process per test keeps each one small
   // enough to compile quickly.
@@ -2844,7 +3390,9 @@
     end
     foreach (tests[i]) begin
       if (!(tests[i] inside {"workload", "packets", "reset_core", "reset_ing", "reset_dl_cfg", "reset_all", "ecc",
-                             "short_flush", "classes", "full_buffer", "axi", "backpressure", "scrub_hold", "last_read", "log_meet", "log_words", "log_abort", "log_reset"})) begin
+                             "short_flush", "classes", "full_buffer", "axi", "backpressure", "scrub_hold", "last_read", "log_meet", "log_words", "log_abort", "log_reset",
+                             "dl_reset_gapless", "flush_cell_wait", "axi_response_wait", "reset_edges",
+                             "test_mode_ports"})) begin
         test_name = list;
         fail($sformatf("unknown test %s", tests[i]));
       end
@@ -2935,5 +3483,25 @@
     @(test_start);
     if (selected == "log_reset") test_log_reset();
   end
+  initial forever begin
+    @(test_start);
+    if (selected == "dl_reset_gapless") test_dl_reset_gapless();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "flush_cell_wait") test_flush_cell_wait();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "axi_response_wait") test_axi_response_wait();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "reset_edges") test_reset_edges();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "test_mode_ports") test_mode_ports();
+  end
 
 endmodule
diff -ruN a/tb/vcb_tb_pkg.sv b/tb/vcb_tb_pkg.sv
--- a/tb/vcb_tb_pkg.sv	2026-12-27 22:29:51.814040749 +0000
+++ b/tb/vcb_tb_pkg.sv	2026-12-27 22:29:51.833105936 +0000
@@ -61,6 +61,15 @@
   int log_clear_meetings = 0;
   int log_ties = 0;
 
+  // Edge probes on the core-side outputs that another domain's reset clears.
+  // They also keep the present values, so that a test can place a reset where
+  // it changes them.
+  int port_probes = 0;
+  int output_probes = 0;
+  bit edge_watch = 0;
+  bit port_fifo_valid [4];
+  bit output_fifo_full = 1;
+
   // When each reset pin last fell. A monitor skips the edge at that very time,
   // since the pin and the clock change together there.
   realtime core_fall = -1.0;
@@ -225,6 +234,19 @@
   realtime log_time [$];
   realtime last_frame_time = 0;
 
+  // Packets and idle packets of each channel in downlink order. A channel's
+  // data zones are numbered on from frame to frame, 1,024 bytes each, so a
+  // cell boundary is a multiple of 64 in the stream index of a byte.
+  typedef struct packed {
+    logic        idle;
+    logic [16:0] length;
+    logic [13:0] serial;
+    logic [39:0] first;
+  } stream_item;
+
+  bit stream_trace_on = 0;
+  stream_item stream_trace [NUM_VC][$];
+
   // Register values in effect over time, for frame header checks
   int scid_value [$];
   realtime scid_time [$];
