diff --git a/tb/run.sh b/tb/run.sh
index 6f4e75b..7fb2418 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -51,15 +51,15 @@ fi
 runs=(
   "+test=workload"
   "+test=packets"
-  "+test=reset_core"
+  "+test=reset_core,log_reset"
   "+test=reset_ing"
-  "+test=reset_dl_cfg"
+  "+test=reset_dl_cfg,log_abort"
   "+test=reset_all +verilator+rand+reset+2"
-  "+test=ecc,scrub_hold"
+  "+test=ecc,scrub_hold,log_words"
   "+test=short_flush,last_read"
   "+test=classes"
   "+test=full_buffer"
-  "+test=axi"
+  "+test=axi,log_meet"
   "+test=backpressure"
 )
 
diff --git a/tb/tb_probes.sv b/tb/tb_probes.sv
index cf834ea..020e092 100644
--- a/tb/tb_probes.sv
+++ b/tb/tb_probes.sv
@@ -56,3 +56,61 @@ bind frame_reader tb_short_last_read u_short_last_read (
   .request_final (request_final),
   .reserved      (reserved)
 );
+
+// Words of the frame reader that come back with an error while a later read
+// is in flight, and downlink resets that meet two reads in flight
+module tb_reader_flight (
+  input logic       clk,
+  input logic       return_valid,
+  input logic       return_single,
+  input logic       return_double,
+  input logic       fr_abort,
+  input logic [1:0] in_flight
+);
+
+  always @(posedge clk) begin
+    if (return_valid && (return_single || return_double) && in_flight == 2'd2) vcb_tb_pkg::error_returns_behind++;
+    if (fr_abort && in_flight == 2'd2) vcb_tb_pkg::aborts_in_flight++;
+  end
+
+endmodule
+
+bind frame_reader tb_reader_flight u_reader_flight (
+  .clk           (clk),
+  .return_valid  (return_valid),
+  .return_single (return_single),
+  .return_double (return_double),
+  .fr_abort      (fr_abort),
+  .in_flight     (in_flight)
+);
+
+// A clearing write of ECC_CORRECTED_ADDR in the cycle of a corrected error,
+// and a reader and a scrubber event of one kind in one cycle
+module tb_log_meetings (
+  input logic       clk_core,
+  input logic       core_write,
+  input logic [9:0] aw_addr,
+  input logic       evt_reader_corrected,
+  input logic       evt_scrub_corrected,
+  input logic       evt_reader_uncorrectable,
+  input logic       evt_scrub_uncorrectable
+);
+
+  always @(posedge clk_core) begin
+    if (core_write && aw_addr == 10'h066 && (evt_reader_corrected || evt_scrub_corrected))
+      vcb_tb_pkg::log_clear_meetings++;
+    if ((evt_reader_corrected && evt_scrub_corrected) || (evt_reader_uncorrectable && evt_scrub_uncorrectable))
+      vcb_tb_pkg::log_ties++;
+  end
+
+endmodule
+
+bind regs tb_log_meetings u_log_meetings (
+  .clk_core                 (clk_core),
+  .core_write               (core_write),
+  .aw_addr                  (aw_addr),
+  .evt_reader_corrected     (evt_reader_corrected),
+  .evt_scrub_corrected      (evt_scrub_corrected),
+  .evt_reader_uncorrectable (evt_reader_uncorrectable),
+  .evt_scrub_uncorrectable  (evt_scrub_uncorrectable)
+);
diff --git a/tb/vcb_tb.sv b/tb/vcb_tb.sv
index 1b620c2..2601d60 100644
--- a/tb/vcb_tb.sv
+++ b/tb/vcb_tb.sv
@@ -493,6 +493,10 @@ module vcb_tb;
     downlink_stats_reset();
     scrub_meetings = 0;
     short_last_reads = 0;
+    error_returns_behind = 0;
+    aborts_in_flight = 0;
+    log_clear_meetings = 0;
+    log_ties = 0;
     #2.2;
     all_resets(reset_length);
     checking = 1;
@@ -615,6 +619,8 @@ module vcb_tb;
     reg_expect(A_IRQ_STATUS, 0, {"IRQ_STATUS ", when});
     reg_expect(A_IRQ_ENABLE, 0, {"IRQ_ENABLE ", when});
     reg_expect(A_ERR_INJECT, 0, {"ERR_INJECT ", when});
+    reg_expect(A_ECC_UNCORRECTABLE_ADDR, 0, {"ECC_UNCORRECTABLE_ADDR ", when});
+    reg_expect(A_ECC_CORRECTED_ADDR, 0, {"ECC_CORRECTED_ADDR ", when});
     for (int v = 0; v < NUM_VC; v++) reg_expect(A_VC_CONFIG + 4 * v, 32'h1000, $sformatf("VC_CONFIG[%0d] %s", v, when));
     for (int p = 0; p < 4; p++) begin
       for (int e = 0; e < 4; e++)
@@ -1680,8 +1686,14 @@ module vcb_tb;
     reg_write(A_STATUS, 32'hFFFF_FFFF);
     reg_expect(A_STATUS, 0, "STATUS after a write");
 
+    // The error log answers OKAY, and a write clears it
+    reg_write(A_ECC_UNCORRECTABLE_ADDR, 32'hFFFF_FFFF);
+    reg_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "ECC_UNCORRECTABLE_ADDR after a write");
+    reg_write(A_ECC_CORRECTED_ADDR, 32'hFFFF_FFFF);
+    reg_expect(A_ECC_CORRECTED_ADDR, 0, "ECC_CORRECTED_ADDR after a write");
+
     // Unmapped addresses answer SLVERR, read 0 and change nothing
-    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h0D0, 12'h0FC, 12'h130, 12'h13C, 12'h194, 12'h1FC, 12'h200,
+    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h0D0, 12'h0FC, 12'h130, 12'h13C, 12'h19C, 12'h1FC, 12'h200,
                  12'h7F0, 12'hFFC};
     for (int v = NUM_VC; v < 16; v++) begin
       unmapped.push_back(A_VC_CONFIG + 4 * v);
@@ -1750,6 +1762,10 @@ module vcb_tb;
     core_wait(4);
     if (irq) fail("irq high after the status was cleared");
     reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
+    reg_read(A_ECC_CORRECTED_ADDR, value);
+    if (value[31:30] != 2'b10) fail($sformatf("ECC_CORRECTED_ADDR reads 0x%08x after a corrected read", value));
+    reg_read(A_ECC_UNCORRECTABLE_ADDR, value);
+    if (value[31:30] != 2'b10) fail($sformatf("ECC_UNCORRECTABLE_ADDR reads 0x%08x after an uncorrectable read", value));
 
     // A configuration reset returns every register to its reset value and
     // drops a pending injection
@@ -2009,6 +2025,805 @@ module vcb_tb;
     end_run();
   endtask
 
+  // Error log
+
+  localparam int CLEAN = 0;
+  localparam int SINGLE = 1;
+  localparam int DOUBLE = 2;
+
+  // Cells handed out since the last core reset. The free list gives cells 0
+  // to 255 in turn, as long as packets are written one at a time.
+  int next_cell = 0;
+  int piece_serial = 0;
+
+  // Core edges as core_cycles counts them. clk_cfg rises with every odd one,
+  // since the clock generator toggles it at every rising clk_core edge.
+  function automatic longint edge_of(realtime t);
+    return longint'($floor((t / (core_period / 2.0) + 1.0) / 2.0 + 0.5));
+  endfunction
+
+  function automatic longint cfg_edge_after(int lead);
+    longint k = core_cycles + lead;
+    return k % 2 == 1 ? k : k + 1;
+  endfunction
+
+  task automatic at_edge(longint k, realtime after = 1.0);
+    if (core_cycles > k) fail($sformatf("core edge %0d planned, edge %0d already passed", k, core_cycles));
+    while (core_cycles < k) @(posedge clk_core);
+    #(after);
+  endtask
+
+  // Register write that the slave accepts at core edge k, a clk_cfg edge. The
+  // master offers a request at the first clk_cfg edge after it is queued, and
+  // the idle slave takes it at the next.
+  task automatic write_at(logic [11:0] addr, logic [31:0] value, longint k, logic [3:0] strobe = 4'hF);
+    if (k % 2 != 1) fail($sformatf("core edge %0d is not a clk_cfg edge", k));
+    at_edge(k - 4);
+    if (!u_axi.idle() || u_axi.write_result.size() != 0)
+      fail($sformatf("write of 0x%03x planned for core edge %0d while another access is open", addr, k));
+    reg_write(addr, value, strobe);
+    if (edge_of(u_axi.last_write_accept) != k)
+      fail($sformatf("write of 0x%03x accepted at core edge %0d, planned for %0d", addr,
+                     edge_of(u_axi.last_write_accept), k));
+  endtask
+
+  // Expected register value: valid, the source, and the bank and address of
+  // word w of a cell
+  function automatic logic [31:0] logged(bit scrubber, int cell_id, int word);
+    return {1'b1, scrubber, 19'd0, 2'(word / 2), 9'(2 * cell_id + word % 2)};
+  endfunction
+
+  function automatic string log_text(logic [31:0] value);
+    string source = value[30] ? "scrubber" : "reader";
+    if (value === 32'h0) return "invalid";
+    if (value[31] !== 1'b1 || value[29:11] !== '0) return "malformed";
+    return $sformatf("%s, bank %0d, address %0d", source, value[10:9], value[8:0]);
+  endfunction
+
+  task automatic log_expect(logic [11:0] addr, logic [31:0] value, string what);
+    logic [31:0] got;
+    reg_read(addr, got);
+    if (got !== value)
+      fail($sformatf("%s: %s reads 0x%08x (%s), expected 0x%08x (%s)", what,
+                     addr == A_ECC_CORRECTED_ADDR ? "ECC_CORRECTED_ADDR" : "ECC_UNCORRECTABLE_ADDR", got,
+                     log_text(got), value, log_text(value)));
+  endtask
+
+  // A microsecond without events, after which counters and log read exact
+  task automatic quiet();
+    core_wait(125);
+  endtask
+
+  task automatic port_idle(int port);
+    while (ing_busy[port] || ing_plan[port].size() > 0) @(posedge clk_ing);
+    core_wait(40);
+  endtask
+
+  // A packet whose first word takes an injected error: a single flip of data
+  // bit 5, or data bits 3 and 11, which lie past any packet header. The port
+  // has written everything it took before, so the arm meets no earlier word.
+  task automatic write_piece(int port, int flip, int length);
+    logic [31:0] value;
+    port_idle(port);
+    if (flip == SINGLE) arm(port, 5, 0, 0, value);
+    if (flip == DOUBLE) arm(port, 3, 11, 1, value);
+    ing_plan[port].push_back(make_packet(port, 16 * port + 1, length, piece_serial++));
+    if (flip != CLEAN) wait_applied(value);
+    port_idle(port);
+  endtask
+
+  // One cell, split into packets at the words that take an error. The port's
+  // stream must end on a cell boundary, and so does the cell's last packet.
+  task automatic write_cell(int port, int flips [8], output int cell_id);
+    int start = 0;
+    cell_id = next_cell++;
+    for (int w = 1; w <= 8; w++) begin
+      if (w < 8 && flips[w] == CLEAN) continue;
+      write_piece(port, flips[start], 8 * (w - start));
+      start = w;
+    end
+  endtask
+
+  // The frame of a cell just queued on port 1 becomes the framer's next. The
+  // downlink is held, no other frame is waiting, so the framer stalls in an
+  // idle frame and the reader holds the next two idle frames. Each downlink
+  // reset drops the framer's frame and lets it take the next one, and the
+  // slot this frees takes the queued frame, so after two resets it is next.
+  // The reader reads its first two words as soon as it is in a slot.
+  task automatic make_next();
+    core_wait(150);
+    repeat (2) begin
+      downlink_reset();
+      core_wait(300);
+    end
+  endtask
+
+  // Downlink reset whose pin falls just after core edge `fall`, with the
+  // framer stalled in an idle frame and the next frame read ahead. The framer
+  // drops its frame, and the reader reads words 0 and 1 of the next frame
+  // again, in consecutive cycles. The pin stays low for 400 ns.
+  task automatic pair_reset(longint fall);
+    at_edge(fall);
+    note("downlink reset");
+    dl_fall = $realtime;
+    rst_dl_n = 0;
+    #400.0;
+    rst_dl_n = 1;
+  endtask
+
+  // Let port 1's frame out, then hold the downlink until the framer stalls
+  task automatic send_next();
+    realtime limit = $realtime + 40000.0;
+    dl_hold = 0;
+    while (expected[1].size() > 0) begin
+      core_wait(50);
+      if ($realtime > limit) fail("the frame after a downlink reset was not sent");
+    end
+    dl_hold = 1;
+    core_wait(400);
+  endtask
+
+  // Downlink reset release whose timing in core cycles is known. The pin
+  // rises just after a clk_dl edge, the downlink side takes the release at
+  // the second clk_dl edge after that, and the core side a fixed number of
+  // core edges after the first core edge past it. A clk_dl edge within 1 ns
+  // of a rising core edge is passed over, since the core side could then
+  // take either edge. Returns the core edge after the second clk_dl edge.
+  task automatic dl_release(output longint reference);
+    forever begin
+      realtime second;
+      realtime nearest;
+      @(posedge clk_dl);
+      second = $realtime + 40.0;
+      nearest = (2.0 * $floor((second / (core_period / 2.0) + 1.0) / 2.0 + 0.5) - 1.0) * (core_period / 2.0);
+      if (second - nearest > 1.0 || nearest - second > 1.0) break;
+    end
+    #0.5;
+    rst_dl_n = 1;
+    repeat (2) @(posedge clk_dl);
+    @(posedge clk_core);
+    reference = core_cycles;
+  endtask
+
+  // First clk_cfg edge that saw irq high since irq_arm
+  bit irq_watch = 0;
+  longint irq_rise = 0;
+
+  always @(posedge clk_cfg) begin
+    if (irq_watch && irq_rise == 0 && irq) irq_rise = core_cycles;
+  end
+
+  task automatic irq_arm();
+    irq_watch = 0;
+    irq_rise = 0;
+    reg_write(A_IRQ_STATUS, 32'hF);
+    core_wait(8);
+    if (irq) fail("irq still high after IRQ_STATUS was cleared");
+    irq_watch = 1;
+  endtask
+
+  // Scrubber run over three cells: CTRL is written at `start` and again 376
+  // core edges later, so the walk stops after exactly 24 slots of 16 cycles.
+  // From the start of the walk, slot 8c + 4 (w mod 2) + w / 2 reads word w
+  // of cell c.
+  task automatic scrub_cells();
+    longint start = cfg_edge_after(20);
+    write_at(A_CTRL, 1, start);
+    write_at(A_CTRL, 0, start + 376);
+    quiet();
+  endtask
+
+  // Number and first word of the errors of one kind in a cell
+  function automatic void error_words(int flips [8], int kind, output int count, output int first);
+    count = 0;
+    first = -1;
+    for (int w = 7; w >= 0; w--) begin
+      if (flips[w] == kind) begin
+        count++;
+        first = w;
+      end
+    end
+  endfunction
+
+  // Frame reader and scrubber: a single and a double error in every word of
+  // a cell, each logged with the word that was read, and five errors in one
+  // cell, of which the first of each kind is logged and the rest only
+  // counted. Each cell with errors is the middle one of a frame of three,
+  // sent right after a downlink reset, when the reader reads two words ahead
+  // of the framer in two streams, so that about every second word comes back
+  // while a later one is requested. The scrubber then walks the three cells.
+  task automatic test_log_words();
+    localparam int CHECKS = 17;
+    int flips [CHECKS][8];
+    int clean [8] = '{default: CLEAN};
+    int cell_id;
+    int middle;
+    int singles;
+    int doubles;
+    int first_single;
+    int first_double;
+    logic [31:0] status;
+    string what;
+    begin_run(1500, 1);
+    reg_write(A_FLUSH_TIMEOUT, 0);
+    reg_write(A_FRAME_TIMEOUT, 64);
+    next_cell = 0;
+    dl_hold = 1;
+    core_wait(400);
+    flips[0] = '{CLEAN, CLEAN, SINGLE, DOUBLE, CLEAN, SINGLE, DOUBLE, SINGLE};
+    for (int check = 1; check < CHECKS; check++) begin
+      flips[check] = clean;
+      flips[check][(check - 1) % 8] = check <= 8 ? SINGLE : DOUBLE;
+    end
+
+    for (int check = 0; check < CHECKS; check++) begin
+      error_words(flips[check], SINGLE, singles, first_single);
+      error_words(flips[check], DOUBLE, doubles, first_double);
+      write_cell(1, clean, cell_id);
+      write_cell(1, flips[check], middle);
+      write_cell(1, clean, cell_id);
+      what = $sformatf("cell %0d with %0d single and %0d double errors", middle, singles, doubles);
+
+      // Frame reader
+      make_next();
+      reg_write(A_ECC_CORRECTED_ADDR, 0);
+      reg_write(A_ECC_UNCORRECTABLE_ADDR, 0);
+      reg_write(A_ECC_CORRECTED, 0);
+      reg_write(A_ECC_UNCORRECTABLE, 0);
+      reg_write(A_IRQ_STATUS, 32'hF);
+      if (doubles > 0) frames_bad_allowed++;
+      damaged_words_allowed += doubles;
+      pair_reset(core_cycles + 10);
+      send_next();
+      quiet();
+      log_expect(A_ECC_CORRECTED_ADDR, first_single < 0 ? 0 : logged(0, middle, first_single),
+                 {"frame reader, ", what});
+      log_expect(A_ECC_UNCORRECTABLE_ADDR, first_double < 0 ? 0 : logged(0, middle, first_double),
+                 {"frame reader, ", what});
+      reg_expect(A_ECC_CORRECTED, singles, {"ECC_CORRECTED after the frame reader read the ", what});
+      reg_expect(A_ECC_UNCORRECTABLE, doubles, {"ECC_UNCORRECTABLE after the frame reader read the ", what});
+
+      // Scrubber over the same three cells, which the free list has not
+      // handed out again. After the five errors the reader's events stay
+      // logged.
+      if (check > 0) begin
+        reg_write(A_ECC_CORRECTED_ADDR, 0);
+        reg_write(A_ECC_UNCORRECTABLE_ADDR, 0);
+        reg_write(A_ECC_CORRECTED, 0);
+        reg_write(A_ECC_UNCORRECTABLE, 0);
+      end
+      reg_write(A_IRQ_STATUS, 32'hF);
+      scrub_cells();
+      log_expect(A_ECC_CORRECTED_ADDR, first_single < 0 ? 0 : logged(check > 0, middle, first_single),
+                 {"scrubber after the frame reader, ", what});
+      log_expect(A_ECC_UNCORRECTABLE_ADDR, first_double < 0 ? 0 : logged(check > 0, middle, first_double),
+                 {"scrubber after the frame reader, ", what});
+      reg_expect(A_ECC_CORRECTED, check > 0 ? singles : 2 * singles, {"ECC_CORRECTED after the scrubber read the ", what});
+      reg_expect(A_ECC_UNCORRECTABLE, check > 0 ? doubles : 2 * doubles,
+                 {"ECC_UNCORRECTABLE after the scrubber read the ", what});
+      reg_expect(A_IRQ_STATUS, (singles > 0 ? 32'h4 : 32'h0) | (doubles > 0 ? 32'h2 : 32'h0),
+                 {"IRQ_STATUS after the scrubber read the ", what});
+
+      // Clear: any data and strobes, OKAY, and the counters and IRQ_STATUS kept
+      if (check == 0) begin
+        reg_read(A_IRQ_STATUS, status);
+        reg_write(A_ECC_UNCORRECTABLE_ADDR, 32'h8000_0000, 4'h0);
+        log_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "write without strobes");
+        reg_write(A_ECC_CORRECTED_ADDR, 32'hFFFF_FFFF);
+        log_expect(A_ECC_CORRECTED_ADDR, 0, "write of all ones");
+        reg_expect(A_ECC_CORRECTED, 2 * singles, "ECC_CORRECTED after its log was cleared");
+        reg_expect(A_ECC_UNCORRECTABLE, 2 * doubles, "ECC_UNCORRECTABLE after its log was cleared");
+        reg_expect(A_IRQ_STATUS, status, "IRQ_STATUS after the logs were cleared");
+      end
+    end
+    if (probes_bound) begin
+      note($sformatf("error words that came back with a later read in flight: %0d of 21", error_returns_behind));
+      if (error_returns_behind < 8) fail("fewer than 8 error words came back with a later read in flight");
+    end else begin
+      note("built without probes: error words coming back behind a later read not counted");
+    end
+
+    dl_hold = 0;
+    drain();
+    check_counters();
+    end_run();
+  endtask
+
+  // Reader pair: a fresh cell on port 1 with the given errors in words 0 and
+  // 1 is made the next frame, and the downlink reset falls `offset` core
+  // edges after `clear_edge`, at which a write of `target` is accepted when
+  // `clear` is set.
+  task automatic pair_trial(int word0, int word1, int offset, bit clear, logic [11:0] target, bit watch,
+                            output int cell_id, output longint clear_edge);
+    int flips [8] = '{default: CLEAN};
+    flips[0] = word0;
+    flips[1] = word1;
+    write_cell(1, flips, cell_id);
+    make_next();
+    if (watch) irq_arm();
+    clear_edge = cfg_edge_after(60);
+    fork
+      pair_reset(clear_edge + offset);
+      if (clear) write_at(target, 0, clear_edge);
+    join
+    irq_watch = 0;
+    quiet();
+  endtask
+
+  // Counter clear against a pair of corrected words: both, the second or
+  // neither is counted. Returns the count, and the edge at which irq was
+  // first seen high, counted from the clear.
+  task automatic ruler_trial(int offset, output int count, output longint irq_lag);
+    int cell_id;
+    longint clear_edge;
+    logic [31:0] value;
+    pair_trial(SINGLE, SINGLE, offset, 1, A_ECC_CORRECTED, 1, cell_id, clear_edge);
+    reg_read(A_ECC_CORRECTED, value);
+    count = value;
+    irq_lag = irq_rise == 0 ? -1 : irq_rise - clear_edge;
+    note($sformatf("pair %0d edges after a clear of ECC_CORRECTED: %0d counted, irq seen %0d edges after the clear",
+                   offset, count, irq_lag));
+    if (count > 2) fail($sformatf("ECC_CORRECTED counted %0d of a pair of reads", count));
+    send_next();
+  endtask
+
+  // Four scrubber slots from the walk position. CTRL is written at `start`
+  // and again 56 core edges later, so the walk stops after exactly four
+  // slots. Run r reads slot 4r + 1, bank 1 at address r, in its second slot,
+  // which is word 2 or 3 of cell r / 2 and holds a single error. A write of
+  // `target` is accepted at `clear_edge` when `clear` is set, 12 to 44 edges
+  // after `start` so that it falls between the two CTRL writes.
+  localparam int SCRUB_CELLS = 6;
+  int scrub_runs = 0;
+
+  task automatic scrub_slots(longint start, bit clear, logic [11:0] target, longint clear_edge);
+    if (scrub_runs >= 2 * SCRUB_CELLS) fail("no word with an error left for the scrubber");
+    fork
+      begin
+        write_at(A_CTRL, 1, start);
+        write_at(A_CTRL, 0, start + 56);
+      end
+      if (clear) write_at(target, 0, clear_edge);
+    join
+    scrub_runs++;
+    quiet();
+  endtask
+
+  function automatic logic [31:0] scrub_word(int run);
+    return logged(1, run / 2, 2 + run % 2);
+  endfunction
+
+  // Scrubber run with a counter clear `offset` edges after CTRL, the log
+  // cleared before. Returns the count and the edge at which irq was first
+  // seen high, counted from CTRL.
+  task automatic scrub_trial(int offset, output int count, output longint irq_lag);
+    longint start;
+    logic [31:0] value;
+    irq_arm();
+    reg_write(A_ECC_CORRECTED_ADDR, 0);
+    start = cfg_edge_after(60);
+    scrub_slots(start, 1, A_ECC_CORRECTED, start + offset);
+    irq_watch = 0;
+    reg_read(A_ECC_CORRECTED, value);
+    count = value;
+    irq_lag = irq_rise == 0 ? -1 : irq_rise - start;
+    note($sformatf("clear %0d edges after CTRL: %0d counted, irq seen %0d edges after CTRL", offset, count, irq_lag));
+    log_expect(A_ECC_CORRECTED_ADDR, scrub_word(scrub_runs - 1), "scrubber event");
+  endtask
+
+  // Trial for the meeting of a reader and a scrubber event: word 1 of a
+  // fresh cell comes back `shift` cycles after the scrubber's event, with
+  // the log invalid, or in the cycle of a clearing write when `clear` is set
+  task automatic tie_trial(int shift, bit clear, int scrub_offset, int scrub_shift, int pair_offset,
+                           output int cell_id);
+    int flips [8] = '{CLEAN, SINGLE, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN};
+    longint start;
+    write_cell(1, flips, cell_id);
+    make_next();
+    if (!clear) reg_write(A_ECC_CORRECTED_ADDR, 0);
+    reg_write(A_ECC_CORRECTED, 0);
+    start = cfg_edge_after(80);
+    fork
+      scrub_slots(start, clear, A_ECC_CORRECTED_ADDR, start + scrub_offset);
+      pair_reset(start + scrub_offset + scrub_shift + pair_offset + shift);
+    join
+    reg_expect(A_ECC_CORRECTED, 2, $sformatf("ECC_CORRECTED with the reader's event %0d cycles after the scrubber's",
+                                             shift));
+  endtask
+
+  // A reader event meeting a clearing write, and a reader event meeting a
+  // scrubber event. Only AXI writes, the downlink reset pin and CTRL set the
+  // timing, so the bench first finds where the events fall against the clear
+  // that a write accepted at a given edge makes, using the counter, whose
+  // clear and event in one cycle leave a count of 1.
+  task automatic test_log_meet();
+    int count;
+    int low;
+    int high;
+    int middle;
+    int pair_offset = 1;
+    int scrub_offset;
+    int scrub_shift;
+    int counts [int];
+    longint irq_lags [int];
+    longint irq_lag;
+    longint scrub_irq;
+    longint clear_edge;
+    int cell_id;
+    begin_run(1500, 1);
+    reg_write(A_FRAME_TIMEOUT, 0);
+    reg_write(A_FLUSH_TIMEOUT, 0);
+    reg_write(A_IRQ_ENABLE, 32'h4);
+    next_cell = 0;
+    scrub_runs = 0;
+
+    // Port 0 puts single errors in words 2 and 3 of cells 0 to 5, which the
+    // scrubber's runs of four slots read in their second slot. No packet ends
+    // on a cell boundary, so these cells never make a short frame.
+    write_piece(0, CLEAN, 16);
+    for (int c = 0; c < SCRUB_CELLS; c++) begin
+      write_piece(0, SINGLE, 8);
+      write_piece(0, SINGLE, 56);
+    end
+    next_cell = SCRUB_CELLS + 1;
+    reg_write(A_FRAME_TIMEOUT, 64);
+    dl_hold = 1;
+    core_wait(400);
+
+    // Reader pair against a counter clear. Its words come back in consecutive
+    // cycles, so exactly one offset counts only word 1, and there word 1
+    // comes in the clear's own cycle.
+    ruler_trial(0, count, irq_lag);
+    if (count != 2) fail("a clear as the reset pin falls does not leave both words of the pair counted");
+    ruler_trial(-40, count, irq_lag);
+    if (count != 0) fail("a clear 40 edges after the reset pin falls does not come after both words of the pair");
+    low = -40;
+    high = 0;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      ruler_trial(middle, count, irq_lag);
+      counts[middle] = count;
+      irq_lags[middle] = irq_lag;
+      if (count == 2) high = middle;
+      else if (count == 0) low = middle;
+      else begin
+        pair_offset = middle;
+        break;
+      end
+    end
+    if (pair_offset == 1) fail("no clear counted only word 1 of the pair, so its reads were not back to back");
+    for (int offset = pair_offset - 1; offset <= pair_offset + 2; offset++) begin
+      if (!counts.exists(offset)) begin
+        ruler_trial(offset, count, irq_lag);
+        counts[offset] = count;
+        irq_lags[offset] = irq_lag;
+      end
+    end
+    if (counts[pair_offset - 1] != 0 || counts[pair_offset + 1] != 2 || counts[pair_offset + 2] != 2)
+      fail("the counter clear does not step from 0 to 1 to 2 across the pair");
+    note($sformatf("word 1 of the pair comes in the cycle of a clear accepted %0d edges after the pin falls",
+                   -pair_offset));
+
+    // Clearing write in the cycle of an event, with an older event logged.
+    // One edge later the clear meets word 0, which is logged. At the pair
+    // offset it meets word 1, which is logged, word 0 having come before it.
+    // One edge earlier both came before it.
+    pair_trial(SINGLE, SINGLE, pair_offset + 1, 1, A_ECC_CORRECTED_ADDR, 0, cell_id, clear_edge);
+    log_expect(A_ECC_CORRECTED_ADDR, logged(0, cell_id, 0), "clear in the cycle of word 0");
+    send_next();
+    pair_trial(SINGLE, SINGLE, pair_offset, 1, A_ECC_CORRECTED_ADDR, 0, cell_id, clear_edge);
+    log_expect(A_ECC_CORRECTED_ADDR, logged(0, cell_id, 1), "clear in the cycle of word 1, after word 0");
+    send_next();
+    pair_trial(SINGLE, SINGLE, pair_offset - 1, 1, A_ECC_CORRECTED_ADDR, 0, cell_id, clear_edge);
+    log_expect(A_ECC_CORRECTED_ADDR, 0, "clear after both words");
+    send_next();
+    reg_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "ECC_UNCORRECTABLE_ADDR after corrected words only");
+
+    // Scrubber event against a counter clear. The last clear slot that still
+    // counts it gives its cycle to within a clk_cfg cycle. irq tells the two
+    // core cycles apart, since a reader event in a clear's cycle and one a
+    // cycle later raise it at different clk_cfg edges.
+    low = 12;
+    high = 44;
+    scrub_trial(low, count, scrub_irq);
+    if (count != 1) fail($sformatf("a clear %0d edges after CTRL does not count the scrubber event", low));
+    scrub_trial(high, count, irq_lag);
+    if (count != 0) fail($sformatf("a clear %0d edges after CTRL still counts the scrubber event", high));
+    if (irq_lag != scrub_irq) fail("irq rises at a different edge for the same scrubber slot");
+    while (high - low > 2) begin
+      middle = low + 2 * ((high - low) / 4);
+      scrub_trial(middle, count, irq_lag);
+      if (count == 1) low = middle;
+      else high = middle;
+    end
+    scrub_offset = low;
+    if (irq_lags[pair_offset + 1] < 0 || irq_lags[pair_offset + 2] < 0 ||
+        irq_lags[pair_offset + 1] == irq_lags[pair_offset + 2])
+      fail("irq does not tell a reader event in a clear's cycle from one a cycle later");
+    if (scrub_irq - scrub_offset == irq_lags[pair_offset + 1]) scrub_shift = 0;
+    else if (scrub_irq - scrub_offset == irq_lags[pair_offset + 2]) scrub_shift = 1;
+    else fail($sformatf("irq %0d edges after the last counting clear matches no reader event", scrub_irq - scrub_offset));
+    note($sformatf("the scrubber event comes %0d cycles after the cycle of a clear accepted %0d edges after CTRL",
+                   scrub_shift, scrub_offset));
+
+    // A reader and a scrubber event of one kind, the log invalid. With the
+    // reader's a cycle earlier it is logged, and from the same cycle on the
+    // scrubber's. Both are always counted.
+    for (int shift = -1; shift <= 1; shift++) begin
+      tie_trial(shift, 0, scrub_offset, scrub_shift, pair_offset, cell_id);
+      log_expect(A_ECC_CORRECTED_ADDR, shift < 0 ? logged(0, cell_id, 1) : scrub_word(scrub_runs - 1),
+                 $sformatf("reader's event %0d cycles after the scrubber's", shift));
+      send_next();
+    end
+
+    // Both in the cycle of a clear, an older event logged: the scrubber's is kept
+    if (scrub_shift == 0) begin
+      tie_trial(0, 1, scrub_offset, scrub_shift, pair_offset, cell_id);
+      log_expect(A_ECC_CORRECTED_ADDR, scrub_word(scrub_runs - 1), "reader and scrubber in the cycle of a clear");
+      send_next();
+    end else begin
+      note("scrubber events fall in the second core cycle of a clk_cfg cycle, where no clear takes effect");
+    end
+    if (probes_bound) begin
+      note($sformatf("clears in the cycle of an event: %0d; reader and scrubber events in one cycle: %0d",
+                     log_clear_meetings, log_ties));
+      if (log_clear_meetings < 3 || log_ties < 2) fail("the meetings were not all reached");
+    end else begin
+      note("built without probes: meetings not counted");
+    end
+
+    // The rest of port 0's stream leaves with a flush
+    reg_write(A_FLUSH_TIMEOUT, 100);
+    dl_hold = 0;
+    drain();
+    check_counters();
+    reg_expect(A_BAD_FRAMES, 0, "BAD_FRAMES");
+    end_run();
+  endtask
+
+  // Downlink reset with reads in flight. Cell D on port 1 is made the next
+  // frame with single errors in words 2 to 7, and cell E on port 2, with a
+  // double error in word 1, is queued behind it. A first downlink reset
+  // empties the output FIFO, so once it ends the framer takes D and the
+  // reader reads it two words ahead of the framer, two cycles apart. A
+  // second reset falls `delay` core edges after the reference edge of the
+  // first one's release. If the framer has taken D by then, D is dropped,
+  // every D read issued before is counted, and the first is logged as word
+  // 2. E's word 1 is logged with its own address either way. Returns the D
+  // reads counted, or -1 when D was not dropped.
+  task automatic abort_trial(int delay, output int counted);
+    int flips [8] = '{CLEAN, CLEAN, SINGLE, SINGLE, SINGLE, SINGLE, SINGLE, SINGLE};
+    int first;
+    int second;
+    longint reference;
+    logic [31:0] value;
+    realtime limit;
+    write_cell(1, flips, first);
+    make_next();
+    flips = '{CLEAN, DOUBLE, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN};
+    write_cell(2, flips, second);
+    core_wait(150);
+    frames_bad_allowed++;
+    damaged_words_allowed++;
+
+    note("downlink reset");
+    dl_fall = $realtime;
+    rst_dl_n = 0;
+    reg_write(A_ECC_CORRECTED, 0);
+    reg_write(A_ECC_CORRECTED_ADDR, 0);
+    reg_write(A_ECC_UNCORRECTABLE, 0);
+    reg_write(A_ECC_UNCORRECTABLE_ADDR, 0);
+    dl_release(reference);
+    dl_hold = 0;
+    foreach (expected[1][i]) expected[1][i].state = MAY_LOSE;
+    at_edge(reference + delay);
+    downlink_reset();
+
+    limit = $realtime + 40000.0;
+    while (expected[2].size() > 0) begin
+      core_wait(50);
+      if ($realtime > limit) fail("the frame behind the downlink reset was not sent");
+    end
+    quiet();
+    reg_read(A_ECC_CORRECTED, value);
+    counted = value;
+    log_expect(A_ECC_CORRECTED_ADDR, counted == 0 ? 0 : logged(0, first, 2),
+               $sformatf("frame read as a downlink reset fell, %0d of its reads counted", counted));
+    log_expect(A_ECC_UNCORRECTABLE_ADDR, logged(0, second, 1), "frame after a downlink reset that met reads");
+    reg_expect(A_ECC_UNCORRECTABLE, 1, "ECC_UNCORRECTABLE after the frame behind the downlink reset");
+    if (expected[1].size() == 0) begin
+      counted = -1;
+    end else begin
+      lost_seen[1] += expected[1].size();
+      expected[1].delete();
+    end
+    note($sformatf("second downlink reset %0d edges after the first ended: %s", delay,
+                   counted < 0 ? "the frame was sent" : $sformatf("the frame was dropped after %0d reads", counted)));
+    dl_hold = 1;
+    core_wait(400);
+  endtask
+
+  // Over the delay, D is first sent whole, then dropped after more and more
+  // reads. The smallest delay that drops it after two reads comes just after
+  // the reader issued its second read, and the first comes back about five
+  // cycles after its grant, so both are in flight then.
+  task automatic test_log_abort();
+    int low = 0;
+    int high = 40;
+    int middle;
+    int counted;
+    begin_run(1500, 1);
+    reg_write(A_FLUSH_TIMEOUT, 0);
+    reg_write(A_FRAME_TIMEOUT, 64);
+    next_cell = 0;
+    dl_hold = 1;
+    core_wait(400);
+    abort_trial(low, counted);
+    if (counted >= 2) fail("a second downlink reset as the first ends drops a frame after two reads");
+    abort_trial(high, counted);
+    if (counted < 2) fail($sformatf("a second downlink reset %0d edges after the first drops no frame after two reads",
+                                    high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      abort_trial(middle, counted);
+      if (counted >= 2) high = middle;
+      else low = middle;
+    end
+    note($sformatf("a downlink reset %0d edges after the first one ends meets two reads in flight", high));
+    if (probes_bound) begin
+      note($sformatf("downlink resets that met two reads in flight: %0d", aborts_in_flight));
+      if (aborts_in_flight == 0) fail("no downlink reset met two reads in flight");
+    end else begin
+      note("built without probes: downlink resets meeting two reads in flight not counted");
+    end
+    dl_hold = 0;
+    drain();
+    check_counters();
+    end_run();
+  endtask
+
+  // Configuration reset whose pin falls now and rises just after core edge
+  // `rise`
+  task automatic config_reset_until(longint rise);
+    note("configuration reset");
+    cfg_fall = $realtime;
+    rst_cfg_n = 0;
+    counters_cleared(1);
+    shadow_reset();
+    history_add(scid_value, scid_time, 0);
+    history_add(zone_value, zone_time, 0);
+    at_edge(rise);
+    rst_cfg_n = 1;
+    config_release_time = $realtime;
+  endtask
+
+  // Reader pair against the end of a configuration reset: words 0 and 1 of
+  // a fresh cell, both corrected, read again with the downlink reset falling
+  // `offset` core edges after the configuration reset's pin rises. The
+  // configuration reset starts the scrubber, which is stopped again at once.
+  task automatic reset_trial(int offset, output int count);
+    int flips [8] = '{SINGLE, SINGLE, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN};
+    int cell_id;
+    longint rise;
+    logic [31:0] value;
+    logic [31:0] entry;
+    write_cell(1, flips, cell_id);
+    make_next();
+    at_edge(cfg_edge_after(4));
+    rise = cfg_edge_after(60);
+    fork
+      config_reset_until(rise);
+      pair_reset(rise + offset);
+    join
+    reg_write(A_CTRL, 0);
+    reg_write(A_FRAME_TIMEOUT, 64);
+    reg_write(A_FLUSH_TIMEOUT, 0);
+    quiet();
+    reg_read(A_ECC_CORRECTED, value);
+    count = value;
+    reg_read(A_ECC_CORRECTED_ADDR, entry);
+    note($sformatf("pair %0d edges after a configuration reset's pin rises: %0d counted, log %s", offset, count,
+                   log_text(entry)));
+    if (count > 2) fail($sformatf("ECC_CORRECTED counted %0d of a pair of reads", count));
+    if (entry !== (count == 2 ? logged(0, cell_id, 0) : count == 1 ? logged(0, cell_id, 1) : 32'h0))
+      fail($sformatf("ECC_CORRECTED_ADDR reads %s with %0d of the pair counted after a configuration reset",
+                     log_text(entry), count));
+    log_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "after a configuration reset");
+    send_next();
+  endtask
+
+  // Each reset alone with error events around it. A configuration reset
+  // leaves the core running, so the reader keeps finding errors. The pair's
+  // reads are moved across the reset's end until exactly one is counted:
+  // word 0 then came in the last cycle of the reset and was dropped, and
+  // word 1 came in the first cycle after and must be logged. A core reset
+  // stops the reader and the scrubber, so no event arises until the sweep
+  // has ended. The log reads invalid during the reset and after the sweep,
+  // until the first event, which is logged.
+  task automatic test_log_reset();
+    int low = -40;
+    int high = 0;
+    int middle;
+    int count;
+    int found = 1;
+    int flips [8];
+    int cell_id;
+    logic [31:0] value;
+    begin_run(1500, 1);
+    reg_write(A_FLUSH_TIMEOUT, 0);
+    reg_write(A_FRAME_TIMEOUT, 64);
+
+    // Ten clean cells ahead of the ones with errors, for the walks that the
+    // configuration resets start
+    ing_plan[3].push_back(make_packet(3, 49, 640, 1));
+    port_idle(3);
+    next_cell = 10;
+    while (expected[3].size() > 0) core_wait(100);
+    dl_hold = 1;
+    core_wait(400);
+
+    reset_trial(low, count);
+    if (count != 0) fail("a pair read 40 edges before a configuration reset ends is counted");
+    reset_trial(high, count);
+    if (count != 2) fail("a pair read after a configuration reset ends is not counted");
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      reset_trial(middle, count);
+      if (count == 2) high = middle;
+      else if (count == 0) low = middle;
+      else begin
+        found = middle;
+        break;
+      end
+    end
+    if (found == 1) fail("no configuration reset ended between the two reads of a pair");
+    reset_trial(found - 1, count);
+    if (count != 0) fail("a configuration reset ending one cycle later still counts word 1 of the pair");
+    reset_trial(found + 1, count);
+    if (count != 2) fail("a configuration reset ending one cycle earlier does not count word 0 of the pair");
+
+    // Core reset with a pair in flight, and a read of the log while it applies
+    flips = '{SINGLE, DOUBLE, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN, CLEAN};
+    reg_write(A_ECC_CORRECTED_ADDR, 0);
+    reg_write(A_ECC_UNCORRECTABLE_ADDR, 0);
+    write_cell(1, flips, cell_id);
+    make_next();
+    quiet();
+    log_expect(A_ECC_CORRECTED_ADDR, logged(0, cell_id, 0), "before a core reset");
+    log_expect(A_ECC_UNCORRECTABLE_ADDR, logged(0, cell_id, 1), "before a core reset");
+    fork
+      pair_reset(core_cycles + 20);
+      begin
+        at_edge(core_cycles + 28);
+        core_reset();
+      end
+      begin
+        at_edge(core_cycles + 29);
+        reg_read(A_ECC_CORRECTED_ADDR, value);
+        if (value !== 0) fail($sformatf("ECC_CORRECTED_ADDR reads %s during a core reset", log_text(value)));
+      end
+    join
+    log_expect(A_ECC_CORRECTED_ADDR, 0, "right after a core reset");
+    log_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "right after a core reset");
+    reg_read(A_STATUS, value);
+    if (!value[0]) fail("STATUS does not show the sweep right after core reset");
+    wait_sweep();
+    log_expect(A_ECC_CORRECTED_ADDR, 0, "after the sweep");
+    log_expect(A_ECC_UNCORRECTABLE_ADDR, 0, "after the sweep");
+    check_counters_zero("after core reset", 2);
+
+    // First event after the sweep
+    next_cell = 0;
+    flips = '{CLEAN, CLEAN, CLEAN, CLEAN, CLEAN, SINGLE, CLEAN, CLEAN};
+    write_cell(1, flips, cell_id);
+    dl_hold = 0;
+    drain();
+    log_expect(A_ECC_CORRECTED_ADDR, logged(0, cell_id, 5), "first event after the sweep");
+    reg_expect(A_ECC_CORRECTED, 1, "ECC_CORRECTED after the first event after the sweep");
+    check_counters();
+    end_run();
+  endtask
+
   // A run is one test, or several in turn (+test=ecc,scrub_hold), each from
   // a reset of every domain. One process per test keeps each one small
   // enough to compile quickly.
@@ -2029,7 +2844,7 @@ module vcb_tb;
     end
     foreach (tests[i]) begin
       if (!(tests[i] inside {"workload", "packets", "reset_core", "reset_ing", "reset_dl_cfg", "reset_all", "ecc",
-                             "short_flush", "classes", "full_buffer", "axi", "backpressure", "scrub_hold", "last_read"})) begin
+                             "short_flush", "classes", "full_buffer", "axi", "backpressure", "scrub_hold", "last_read", "log_meet", "log_words", "log_abort", "log_reset"})) begin
         test_name = list;
         fail($sformatf("unknown test %s", tests[i]));
       end
@@ -2104,5 +2919,21 @@ module vcb_tb;
     @(test_start);
     if (selected == "last_read") test_last_read();
   end
+  initial forever begin
+    @(test_start);
+    if (selected == "log_meet") test_log_meet();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "log_words") test_log_words();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "log_abort") test_log_abort();
+  end
+  initial forever begin
+    @(test_start);
+    if (selected == "log_reset") test_log_reset();
+  end
 
 endmodule
diff --git a/tb/vcb_tb_pkg.sv b/tb/vcb_tb_pkg.sv
index 8cf499e..410d613 100644
--- a/tb/vcb_tb_pkg.sv
+++ b/tb/vcb_tb_pkg.sv
@@ -39,8 +39,10 @@ package vcb_tb_pkg;
   localparam logic [11:0] A_ECC_UNCORRECTABLE = 12'h188;
   localparam logic [11:0] A_BAD_FRAMES = 12'h18C;
   localparam logic [11:0] A_SCRUB_PASSES = 12'h190;
+  localparam logic [11:0] A_ECC_UNCORRECTABLE_ADDR = 12'h194;
+  localparam logic [11:0] A_ECC_CORRECTED_ADDR = 12'h198;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h5643_0100;
+  localparam logic [31:0] VERSION_VALUE = 32'h5643_0101;
 
   // What the scoreboard accepts in place of a packet
   localparam int INTACT = 0;
@@ -54,6 +56,10 @@ package vcb_tb_pkg;
   bit probes_bound = 0;
   int scrub_meetings = 0;
   int short_last_reads = 0;
+  int error_returns_behind = 0;
+  int aborts_in_flight = 0;
+  int log_clear_meetings = 0;
+  int log_ties = 0;
 
   // When each reset pin last fell. A monitor skips the edge at that very time,
   // since the pin and the clock change together there.
