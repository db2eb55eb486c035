diff -Nru a/rtl/frame_reader.sv b/rtl/frame_reader.sv
--- a/rtl/frame_reader.sv
+++ b/rtl/frame_reader.sv
@@ -55,7 +55,9 @@
   input  logic                                fw_ready,
 
   output logic                                evt_ecc_corrected,
-  output logic                                evt_ecc_uncorrectable
+  output logic                                evt_ecc_uncorrectable,
+  output logic [1:0]                          evt_ecc_bank,
+  output logic [BANK_ADDR_W-1:0]              evt_ecc_addr
 );
 
   // With the bank's four-cycle read, a word holds its buffer place for six
@@ -139,6 +141,13 @@
   logic [BUFFER_AW:0]      buffer_count;
   logic                    buffer_pop;
 
+  // Reads in flight
+  logic [1:0]                                request_bank;
+  logic [BUFFER_DEPTH-1:0][1:0]              flight_bank;
+  logic [BUFFER_DEPTH-1:0][BANK_ADDR_W-1:0]  flight_addr;
+  logic [BUFFER_AW-1:0]                      flight_wr;
+  logic [BUFFER_AW-1:0]                      flight_rd;
+
   // Fill a free slot: ask the scheduler, then dequeue the chosen cells
   assign fill_last = (fill_index == 4'(slot_cells[fill_slot] - 5'd1));
 
@@ -465,4 +474,44 @@
     end
   end
 
+  // Bank and address of each granted read until its word returns, so that
+  // an error event names its own word. Words return in grant order. Two
+  // entries are enough, because in_flight counts every granted read, never
+  // exceeds reserved (at most BUFFER_DEPTH) outside an abort, and after an
+  // abort only falls until it is back to zero. An abort leaves the queue
+  // alone, since the discarded reads still return.
+  always_comb begin
+    request_bank = '0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (bank_req[b]) begin
+        request_bank = request_bank | 2'(b);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_granted) begin
+      flight_bank[flight_wr] <= request_bank;
+      flight_addr[flight_wr] <= bank_addr;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flight_wr <= '0;
+      flight_rd <= '0;
+      evt_ecc_bank <= '0;
+      evt_ecc_addr <= '0;
+    end else begin
+      if (read_granted) begin
+        flight_wr <= flight_wr + 1'b1;
+      end
+      if (return_valid) begin
+        flight_rd <= flight_rd + 1'b1;
+        evt_ecc_bank <= flight_bank[flight_rd];
+        evt_ecc_addr <= flight_addr[flight_rd];
+      end
+    end
+  end
+
 endmodule
diff -Nru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -1,11 +1,12 @@
 // Register file behind an AXI4-Lite slave on clk_cfg. Configuration
 // registers sit on clk_cfg and feed the core as plain timed paths. Counters,
-// IRQ_STATUS and ERR_INJECT sit on clk_core next to their events, and clk_cfg
-// reads them over the same synchronous 2:1 path. An accepted write is held in
-// registers and applied one clk_cfg cycle later, by clk_cfg registers at the
-// next clk_cfg edge and by clk_core registers in the first clk_core cycle of
-// that clk_cfg cycle, so every register that crosses between the two domains
-// changes only at a clock edge, also when clk_cfg alone is reset.
+// the error log, IRQ_STATUS and ERR_INJECT sit on clk_core next to their
+// events, and clk_cfg reads them over the same synchronous 2:1 path. An
+// accepted write is held in registers and applied one clk_cfg cycle later,
+// by clk_cfg registers at the next clk_cfg edge and by clk_core registers in
+// the first clk_core cycle of that clk_cfg cycle, so every register that
+// crosses between the two domains changes only at a clock edge, also when
+// clk_cfg alone is reset.
 module regs
   import vcb_pkg::*;
 (
@@ -64,12 +65,16 @@
   input  logic                               evt_bad_frame,
   input  logic                               evt_reader_corrected,
   input  logic                               evt_reader_uncorrectable,
+  input  logic [1:0]                         evt_reader_bank,
+  input  logic [BANK_ADDR_W-1:0]             evt_reader_addr,
   input  logic                               evt_scrub_corrected,
   input  logic                               evt_scrub_uncorrectable,
+  input  logic [1:0]                         evt_scrub_bank,
+  input  logic [BANK_ADDR_W-1:0]             evt_scrub_addr,
   input  logic                               evt_scrub_pass
 );
 
-  localparam logic [31:0] VERSION = 32'h5643_0100;
+  localparam logic [31:0] VERSION = 32'h5643_0101;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -87,6 +92,8 @@
   localparam logic [9:0] A_VC_CONFIG = 10'h010;
   localparam logic [9:0] A_APID_ENTRY = 10'h020;
   localparam logic [9:0] A_PORT_CONFIG = 10'h030;
+  localparam logic [9:0] A_ECC_UNCORRECTABLE_ADDR = 10'h065;
+  localparam logic [9:0] A_ECC_CORRECTED_ADDR = 10'h066;
 
   // Counters in address order: PORT_PACKETS, PORT_DROPPED and PORT_TRUNCATED
   // of each port, VC_FRAMES of each channel, IDLE_FRAMES, ECC_CORRECTED,
@@ -119,7 +126,9 @@
            || (address >= A_VC_CONFIG && address < A_VC_CONFIG + 10'(NUM_VC))
            || (address >= A_APID_ENTRY && address < A_APID_ENTRY + 10'd16)
            || (address >= A_PORT_CONFIG && address < A_PORT_CONFIG + 10'd4)
-           || is_counter(address);
+           || is_counter(address)
+           || (address == A_ECC_UNCORRECTABLE_ADDR)
+           || (address == A_ECC_CORRECTED_ADDR);
   endfunction
 
   function automatic logic [31:0] strobed(
@@ -358,6 +367,52 @@
     end
   end
 
+  // Error log entries {valid, scrubber, bank, address}, all zero while
+  // invalid. The scrubber's event is taken when both come in one cycle.
+  logic [12:0] corrected_log;
+  logic [12:0] uncorrectable_log;
+  logic [12:0] corrected_event;
+  logic [12:0] uncorrectable_event;
+  logic [31:0] corrected_word;
+  logic [31:0] uncorrectable_word;
+
+  always_comb begin
+    corrected_event = '0;
+    uncorrectable_event = '0;
+    if (evt_reader_corrected) begin
+      corrected_event = {2'b10, evt_reader_bank, evt_reader_addr};
+    end
+    if (evt_scrub_corrected) begin
+      corrected_event = {2'b11, evt_scrub_bank, evt_scrub_addr};
+    end
+    if (evt_reader_uncorrectable) begin
+      uncorrectable_event = {2'b10, evt_reader_bank, evt_reader_addr};
+    end
+    if (evt_scrub_uncorrectable) begin
+      uncorrectable_event = {2'b11, evt_scrub_bank, evt_scrub_addr};
+    end
+  end
+
+  // An entry keeps the first event after a clear. A write clears, and an
+  // event in the same cycle is logged after it. Either reset empties both,
+  // as it does the counters.
+  always_ff @(posedge clk_core) begin
+    if (!srst_cfg_n || !srst_core_n) begin
+      corrected_log <= '0;
+      uncorrectable_log <= '0;
+    end else begin
+      if (!corrected_log[12] || (core_write && aw_addr == A_ECC_CORRECTED_ADDR)) begin
+        corrected_log <= corrected_event;
+      end
+      if (!uncorrectable_log[12] || (core_write && aw_addr == A_ECC_UNCORRECTABLE_ADDR)) begin
+        uncorrectable_log <= uncorrectable_event;
+      end
+    end
+  end
+
+  assign corrected_word = {corrected_log[12:11], 19'd0, corrected_log[10:0]};
+  assign uncorrectable_word = {uncorrectable_log[12:11], 19'd0, uncorrectable_log[10:0]};
+
   // Interrupt status, set by events, cleared by writing ones
   logic [3:0] irq_status;
   logic [3:0] irq_set;
@@ -441,6 +496,8 @@
       A_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       A_ERR_INJECT: read_value = {inj_valid, 9'd0, inj_port, 3'd0, inj_double, 1'b0, inj_bit_b, 1'b0, inj_bit_a};
       A_STATUS: read_value = {31'd0, status_busy};
+      A_ECC_UNCORRECTABLE_ADDR: read_value = uncorrectable_word;
+      A_ECC_CORRECTED_ADDR: read_value = corrected_word;
       default: ;
     endcase
     for (int c = 0; c < NUM_VC; c++) begin
diff -Nru a/rtl/scrubber.sv b/rtl/scrubber.sv
--- a/rtl/scrubber.sv
+++ b/rtl/scrubber.sv
@@ -17,6 +17,7 @@
   output logic [NUM_BANKS-1:0]                 scrub_req,
   output logic [BANK_ADDR_W-1:0]               scrub_addr,
   output logic [NUM_BANKS-1:0]                 scrub_hold,
+  output logic [1:0]                           scrub_bank,
 
   input  logic [NUM_BANKS-1:0]                 bank_rvalid,
   input  logic [NUM_BANKS-1:0][2:0]            bank_rid,
@@ -39,6 +40,10 @@
   assign running = ~init_busy & (scrub_en | (phase != 4'd0));
   assign result = (phase == 4'd5) & bank_rvalid[bank] & (bank_rid[bank] == 3'(REQ_SCRUB));
 
+  // The bank and scrub_addr hold through the slot, so they still name the
+  // word when its error event shows in phase 6
+  assign scrub_bank = bank;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= '0;
diff -Nru a/rtl/vcb.sv b/rtl/vcb.sv
--- a/rtl/vcb.sv
+++ b/rtl/vcb.sv
@@ -139,6 +139,8 @@
   logic                               evt_bad_frame;
   logic                               evt_reader_corrected;
   logic                               evt_reader_uncorrectable;
+  logic [1:0]                         evt_reader_bank;
+  logic [BANK_ADDR_W-1:0]             evt_reader_addr;
   logic                               evt_scrub_corrected;
   logic                               evt_scrub_uncorrectable;
   logic                               evt_scrub_pass;
@@ -180,6 +182,7 @@
   logic [NUM_BANKS-1:0]                      scrub_req;
   logic [BANK_ADDR_W-1:0]                    scrub_addr;
   logic [NUM_BANKS-1:0]                      scrub_hold;
+  logic [1:0]                                scrub_bank;
   logic [NUM_BANKS-1:0][NUM_REQ-1:0]         bank_req;
   logic [NUM_BANKS-1:0][NUM_REQ-1:0]         bank_we;
   logic [NUM_BANKS-1:0][NUM_REQ-1:0][BANK_ADDR_W-1:0] bank_addr;
@@ -528,6 +531,7 @@
     .scrub_req             (scrub_req),
     .scrub_addr            (scrub_addr),
     .scrub_hold            (scrub_hold),
+    .scrub_bank            (scrub_bank),
     .bank_rvalid           (bank_rvalid),
     .bank_rid              (bank_rid),
     .bank_rerr_single      (bank_rerr_single),
@@ -617,7 +621,9 @@
     .fw_bad                (fw_bad),
     .fw_ready              (fw_ready),
     .evt_ecc_corrected     (evt_reader_corrected),
-    .evt_ecc_uncorrectable (evt_reader_uncorrectable)
+    .evt_ecc_uncorrectable (evt_reader_uncorrectable),
+    .evt_ecc_bank          (evt_reader_bank),
+    .evt_ecc_addr          (evt_reader_addr)
   );
 
   framer u_framer (
@@ -709,8 +715,12 @@
     .evt_bad_frame            (evt_bad_frame),
     .evt_reader_corrected     (evt_reader_corrected),
     .evt_reader_uncorrectable (evt_reader_uncorrectable),
+    .evt_reader_bank          (evt_reader_bank),
+    .evt_reader_addr          (evt_reader_addr),
     .evt_scrub_corrected      (evt_scrub_corrected),
     .evt_scrub_uncorrectable  (evt_scrub_uncorrectable),
+    .evt_scrub_bank           (scrub_bank),
+    .evt_scrub_addr           (scrub_addr),
     .evt_scrub_pass           (evt_scrub_pass)
   );
 
