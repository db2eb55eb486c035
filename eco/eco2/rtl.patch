diff -ruN a/rtl/dl_out.sv c/rtl/dl_out.sv
--- a/rtl/dl_out.sv	2026-12-27 20:12:34.290075982 +0000
+++ c/rtl/dl_out.sv	2026-12-28 01:19:53.381721120 +0000
@@ -26,28 +26,39 @@
   logic        wr_side_up;
   logic [32:0] rd_data;
 
+  // The core reset reaches the read side on a clk_dl edge, because the
+  // downlink pins it clears are sampled on clk_dl
   vcb_reset_sync u_rd_rst (
     .clk        (clk_dl),
-    .rst_n      (rst_core_n & rst_dl_n),
+    .rst_n      (rst_dl_n),
+    .far_rst_n  (rst_core_n),
     .test_mode  (test_mode),
     .rst_out_n  (rd_side_rst_n),
     .srst_out_n ()
   );
 
+  // The downlink reset reaches the write side on a clk_core edge, because
+  // the framer, which it does not reset, reads ofifo_full
+  vcb_reset_sync u_wr_rst (
+    .clk        (clk_core),
+    .rst_n      (rst_core_n),
+    .far_rst_n  (rst_dl_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (wr_side_rst_n),
+    .srst_out_n ()
+  );
+
   vcb_async_fifo #(
     .WIDTH (33),
     .DEPTH (32)
   ) u_fifo (
-    .test_mode     (test_mode),
     .wr_clk        (clk_core),
-    .wr_rst_n      (rst_core_n),
     .wr_allow      (1'b1),
     .wr_valid      (ofifo_push),
     .wr_ready      (wr_ready),
     .wr_data       (ofifo_data),
     .wr_side_rst_n (wr_side_rst_n),
     .rd_clk        (clk_dl),
-    .rd_rst_n      (rst_dl_n),
     .rd_side_rst_n (rd_side_rst_n),
     .rd_valid      (dl_valid),
     .rd_ready      (dl_ready),
@@ -58,10 +69,10 @@
   assign dl_sof = rd_data[32];
   assign dl_data = rd_data[31:0];
 
-  // The write side is cleared at once by a downlink reset. The framer sees
-  // the reset two cycles later, after any push it made meanwhile was dropped,
-  // and sees it end two cycles after the write side is out of reset, so the
-  // first word it pushes afterwards is always kept.
+  // A downlink reset clears the write side on a clk_core edge. The framer
+  // sees the reset two cycles later, after any push it made meanwhile was
+  // dropped, and sees it end two cycles after the write side is out of reset,
+  // so the first word it pushes afterwards is always kept.
   vcb_sync2 u_wr_side_sync (
     .clk   (clk_core),
     .rst_n (rst_core_n),
diff -ruN a/rtl/framer.sv c/rtl/framer.sv
--- a/rtl/framer.sv	2026-12-27 20:12:34.290229553 +0000
+++ c/rtl/framer.sv	2026-12-28 01:19:53.163830805 +0000
@@ -77,6 +77,7 @@
   logic [15:0]            crc_half;
   logic [COUNT_SEL_W-1:0] count_select;
 
+  logic                   frame_data_ready;
   logic                   start;
   logic                   push;
   logic                   take_data;
@@ -125,13 +126,16 @@
     .crc_out (crc_half)
   );
 
-  // Handshakes
-  assign start = ~busy & fr_start & ~dl_in_reset;
+  // Handshakes. A frame with cells starts only once the reader holds its
+  // first data word, so that words 0 to 2 go out back to back even when the
+  // output FIFO is empty, as it is after a downlink reset.
+  assign frame_data_ready = (fr_cells == 5'd0) | fw_valid;
+  assign start = ~busy & fr_start & ~dl_in_reset & frame_data_ready;
   assign push = busy & ~dl_in_reset & ~ofifo_full & data_ready;
   assign take_data = push & need_data;
   assign abort = busy & dl_in_reset;
 
-  assign fr_ready = ~busy & ~dl_in_reset;
+  assign fr_ready = ~busy & ~dl_in_reset & frame_data_ready;
   assign fr_abort = abort;
   assign fw_ready = from_stream & take_data;
   assign ofifo_push = push;
diff -ruN a/rtl/ing_packer.sv c/rtl/ing_packer.sv
--- a/rtl/ing_packer.sv	2026-12-27 20:12:34.290296504 +0000
+++ c/rtl/ing_packer.sv	2026-12-28 01:19:53.163949173 +0000
@@ -394,8 +394,9 @@
           end
         end
 
-        // Idle timer, restarted by every byte
-        if (op_go && op_ch == CH_W'(i)) begin
+        // Idle timer, restarted by every byte. It belongs to the open cell, so
+        // it stays at 0 while the channel waits for its next cell.
+        if ((op_go && op_ch == CH_W'(i)) || !ch_cell_valid[i]) begin
           ch_timer[i] <= '0;
           ch_due[i] <= 1'b0;
         end else begin
diff -ruN a/rtl/ing_port.sv c/rtl/ing_port.sv
--- a/rtl/ing_port.sv	2026-12-27 20:12:34.290428107 +0000
+++ c/rtl/ing_port.sv	2026-12-28 01:19:53.382836254 +0000
@@ -14,7 +14,7 @@
   input  logic                          fifo_rd_rst_n,
   input  logic                          ing_up,
   input  logic                          core_ready,
-  input  logic                          test_mode,
+  input  logic                          fifo_wr_rst_n,
   input  logic                          scan_en,
 
   // Instrument stream
@@ -62,7 +62,6 @@
   logic        fifo_valid;
   logic        fifo_ready;
   logic [16:0] fifo_data;
-  logic        fifo_wr_rst_n;
   logic        packer_busy;
 
   // Instrument side. The gates also run while their domain is in reset, so
@@ -97,16 +96,13 @@
     .WIDTH (17),
     .DEPTH (16)
   ) u_fifo (
-    .test_mode     (test_mode),
     .wr_clk        (gclk_ing),
-    .wr_rst_n      (rst_ing_n),
     .wr_allow      (core_ready_ing),
     .wr_valid      (parser_valid),
     .wr_ready      (ing_ready),
     .wr_data       (parser_data),
     .wr_side_rst_n (fifo_wr_rst_n),
     .rd_clk        (clk_core),
-    .rd_rst_n      (rst_core_n),
     .rd_side_rst_n (fifo_rd_rst_n),
     .rd_valid      (fifo_valid),
     .rd_ready      (fifo_ready),
diff -ruN a/rtl/regs.sv c/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-27 20:12:34.290141126 +0000
+++ c/rtl/regs.sv	2026-12-28 01:19:53.163716965 +0000
@@ -154,16 +154,21 @@
   logic        aw_full_next;
   logic        w_full_next;
   logic        ar_full_next;
+  logic        bvalid_next;
+  logic        rvalid_next;
   logic        reg_write;
   logic [31:0] read_value;
 
-  // A write waiting for its response blocks nothing, and a read waits only
-  // for a write that goes ahead in the same cycle or is being applied.
+  // A channel takes no new request from its handshake until the response
+  // has been taken, and a read waits for a write that goes ahead in the same
+  // cycle or is being applied.
   assign do_write = aw_full & w_full & !s_axi_bvalid;
   assign do_read = ar_full & !s_axi_rvalid & !do_write & !reg_write;
   assign aw_full_next = (aw_full & !do_write) | (s_axi_awvalid & s_axi_awready);
   assign w_full_next = (w_full & !do_write) | (s_axi_wvalid & s_axi_wready);
   assign ar_full_next = (ar_full & !do_read) | (s_axi_arvalid & s_axi_arready);
+  assign bvalid_next = do_write | (s_axi_bvalid & !s_axi_bready);
+  assign rvalid_next = do_read | (s_axi_rvalid & !s_axi_rready);
 
   always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
     if (!rst_cfg_n) begin
@@ -182,9 +187,9 @@
       aw_full <= aw_full_next;
       w_full <= w_full_next;
       ar_full <= ar_full_next;
-      s_axi_awready <= !aw_full_next;
-      s_axi_wready <= !w_full_next;
-      s_axi_arready <= !ar_full_next;
+      s_axi_awready <= !aw_full_next & !bvalid_next;
+      s_axi_wready <= !w_full_next & !bvalid_next;
+      s_axi_arready <= !ar_full_next & !rvalid_next;
 
       if (do_write) begin
         s_axi_bvalid <= 1'b1;
diff -ruN a/rtl/vcb.sv c/rtl/vcb.sv
--- a/rtl/vcb.sv	2026-12-27 20:12:34.290956010 +0000
+++ c/rtl/vcb.sv	2026-12-28 01:19:58.025621043 +0000
@@ -84,6 +84,7 @@
   vcb_reset_sync u_rst_core (
     .clk        (clk_core),
     .rst_n      (rst_core_n),
+    .far_rst_n  (1'b1),
     .test_mode  (test_mode),
     .rst_out_n  (core_rst_n),
     .srst_out_n (core_srst_n)
@@ -92,6 +93,7 @@
   vcb_reset_sync u_rst_cfg (
     .clk        (clk_cfg),
     .rst_n      (rst_cfg_n),
+    .far_rst_n  (1'b1),
     .test_mode  (test_mode),
     .rst_out_n  (cfg_rst_n),
     .srst_out_n (cfg_srst_n)
@@ -100,6 +102,7 @@
   vcb_reset_sync u_rst_ing (
     .clk        (clk_ing),
     .rst_n      (rst_ing_n),
+    .far_rst_n  (1'b1),
     .test_mode  (test_mode),
     .rst_out_n  (ing_rst_n),
     .srst_out_n ()
@@ -108,6 +111,7 @@
   vcb_reset_sync u_rst_dl (
     .clk        (clk_dl),
     .rst_n      (rst_dl_n),
+    .far_rst_n  (1'b1),
     .test_mode  (test_mode),
     .rst_out_n  (dl_rst_n),
     .srst_out_n ()
@@ -218,23 +222,39 @@
   logic                               ofifo_full;
   logic                               dl_in_reset;
 
-  // Core side of the port FIFOs
+  // Port FIFO resets
   //
-  // The four ports share clk_core and both resets, so one reset synchronizer
-  // serves all four FIFOs' read sides, and one flag each tells the packers
-  // that the ingress side is up and the ports that the core is ready.
+  // The four ports share both clocks and both resets, so one reset
+  // synchronizer serves all four FIFOs' write sides and one their read sides,
+  // and one flag each tells the packers that the ingress side is up and the
+  // ports that the core is ready. Each side takes the other domain's reset
+  // on its own clock's edge, because logic that the reset leaves running
+  // samples its outputs (the instrument and the parser, the packers).
   logic port_fifo_rst_n;
+  logic port_fifo_wr_rst_n;
   logic port_ing_up;
   logic port_core_ready;
 
   vcb_reset_sync u_rst_port (
     .clk        (clk_core),
-    .rst_n      (ing_rst_n & core_rst_n),
+    .rst_n      (core_rst_n),
+    .far_rst_n  (ing_rst_n),
     .test_mode  (test_mode),
     .rst_out_n  (port_fifo_rst_n),
     .srst_out_n ()
   );
 
+  // The write sides run on clk_ing, which is not gated, so that the core
+  // reset reaches an idle port too
+  vcb_reset_sync u_rst_port_ing (
+    .clk        (clk_ing),
+    .rst_n      (ing_rst_n),
+    .far_rst_n  (core_rst_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (port_fifo_wr_rst_n),
+    .srst_out_n ()
+  );
+
   // The FIFO read side stays in reset for the whole of an ingress reset, so
   // its reset, taken through a synchronizer, tells the packers to pad a cut
   // packet.
@@ -265,7 +285,7 @@
     .fifo_rd_rst_n (port_fifo_rst_n),
     .ing_up        (port_ing_up),
     .core_ready    (port_core_ready),
-    .test_mode     (test_mode),
+    .fifo_wr_rst_n (port_fifo_wr_rst_n),
     .scan_en       (scan_en),
     .ing_valid     (ing0_valid),
     .ing_ready     (ing0_ready),
@@ -305,7 +325,7 @@
     .fifo_rd_rst_n (port_fifo_rst_n),
     .ing_up        (port_ing_up),
     .core_ready    (port_core_ready),
-    .test_mode     (test_mode),
+    .fifo_wr_rst_n (port_fifo_wr_rst_n),
     .scan_en       (scan_en),
     .ing_valid     (ing1_valid),
     .ing_ready     (ing1_ready),
@@ -345,7 +365,7 @@
     .fifo_rd_rst_n (port_fifo_rst_n),
     .ing_up        (port_ing_up),
     .core_ready    (port_core_ready),
-    .test_mode     (test_mode),
+    .fifo_wr_rst_n (port_fifo_wr_rst_n),
     .scan_en       (scan_en),
     .ing_valid     (ing2_valid),
     .ing_ready     (ing2_ready),
@@ -385,7 +405,7 @@
     .fifo_rd_rst_n (port_fifo_rst_n),
     .ing_up        (port_ing_up),
     .core_ready    (port_core_ready),
-    .test_mode     (test_mode),
+    .fifo_wr_rst_n (port_fifo_wr_rst_n),
     .scan_en       (scan_en),
     .ing_valid     (ing3_valid),
     .ing_ready     (ing3_ready),
diff -ruN a/rtl/vcb_async_fifo.sv c/rtl/vcb_async_fifo.sv
--- a/rtl/vcb_async_fifo.sv	2026-12-27 20:12:34.291067706 +0000
+++ c/rtl/vcb_async_fifo.sv	2026-12-28 01:19:53.380992446 +0000
@@ -1,30 +1,28 @@
 // Asynchronous FIFO with Gray-coded pointers and a registered read port.
-// Both sides are reset from the AND of both domains' resets, so a reset on
-// either side clears the whole FIFO and the other side shows empty (read) or
-// not ready (write) until both are out of reset. The write side has its own
-// synchronizer. The read side's reset (rd_side_rst_n) comes in already
-// synchronized to rd_clk, because the four port FIFOs share one read clock
-// and one pair of resets and so one synchronizer. The read port is a register
-// loaded from the array when the synchronized write pointer shows data, and
-// wr_ready is registered and also held low while wr_allow is low.
+// Both sides take their resets already synchronized to their own clocks
+// (wr_side_rst_n, rd_side_rst_n), each asserted at once by its own domain's
+// reset and two edges later by the other domain's. A reset on either side
+// therefore clears the whole FIFO, the other side shows empty (read) or not
+// ready (write) until both are out of reset, and a reset of one domain
+// changes the other side's outputs only on that side's clock edges. The
+// synchronizers sit outside, because the four port FIFOs share their clocks
+// and resets and so share one synchronizer a side. The read port is a
+// register loaded from the array when the synchronized write pointer shows
+// data, and wr_ready is registered and also held low while wr_allow is low.
 module vcb_async_fifo #(
   parameter int WIDTH = 18,
   parameter int DEPTH = 16
 ) (
-  input  logic             test_mode,
-
   // Write side
   input  logic             wr_clk,
-  input  logic             wr_rst_n,
   input  logic             wr_allow,
   input  logic             wr_valid,
   output logic             wr_ready,
   input  logic [WIDTH-1:0] wr_data,
-  output logic             wr_side_rst_n,
+  input  logic             wr_side_rst_n,
 
   // Read side
   input  logic             rd_clk,
-  input  logic             rd_rst_n,
   input  logic             rd_side_rst_n,
   output logic             rd_valid,
   input  logic             rd_ready,
@@ -35,19 +33,6 @@
 
   logic [WIDTH-1:0] mem [DEPTH];
 
-  // Write side reset
-  logic both_rst_n;
-
-  assign both_rst_n = wr_rst_n & rd_rst_n;
-
-  vcb_reset_sync u_wr_rst (
-    .clk        (wr_clk),
-    .rst_n      (both_rst_n),
-    .test_mode  (test_mode),
-    .rst_out_n  (wr_side_rst_n),
-    .srst_out_n ()
-  );
-
   // Write pointer. A Gray code's top bit is the binary count's, so only the
   // lower bits are held as Gray.
   logic [AW:0] wr_bin;
diff -ruN a/rtl/vcb_reset_sync.sv c/rtl/vcb_reset_sync.sv
--- a/rtl/vcb_reset_sync.sv	2026-12-27 20:12:34.291303917 +0000
+++ c/rtl/vcb_reset_sync.sv	2026-12-28 01:19:53.164971847 +0000
@@ -1,7 +1,11 @@
-// Reset synchronizer with test-mode bypass and a fully synchronous copy
+// Reset synchronizer with test-mode bypass and a fully synchronous copy.
+// Where the reset of another domain must also clear this one, it comes in on
+// far_rst_n as data through the two stages, so it is asserted and released on
+// this clock's edges and never changes a running register between them.
 module vcb_reset_sync (
   input  logic clk,
   input  logic rst_n,
+  input  logic far_rst_n,
   input  logic test_mode,
   output logic rst_out_n,
   output logic srst_out_n
@@ -9,16 +13,16 @@
 
   logic [1:0] stage;
 
-  // Asserted at once, released on the second edge
+  // Asserted at once by rst_n, released on the second edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage <= 2'b00;
     end else begin
-      stage <= {stage[0], 1'b1};
+      stage <= {stage[0], far_rst_n};
     end
   end
 
-  assign rst_out_n = test_mode ? rst_n : stage[1];
+  assign rst_out_n = test_mode ? rst_n & far_rst_n : stage[1];
 
   // Registers read by the other of clk_core and clk_cfg take this copy, which
   // is asserted and released on clock edges, so their outputs never change
