// Two banks on the same inputs and core reset
module rid_reset_miter
  import vcb_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 test_mode,
  input  logic [NUM_REQ-1:0]                   req,
  input  logic [NUM_REQ-1:0]                   we,
  input  logic [NUM_REQ-1:0][BANK_ADDR_W-1:0]  addr,
  input  logic [NUM_REQ-1:0][DATA_W-1:0]       wdata,
  input  logic [NUM_REQ-1:0][FRAMING_W-1:0]    wframe,
  input  logic                                 scrub_hold,
  input  logic                                 inj_valid,
  input  logic [1:0]                           inj_port,
  input  logic [WORD_W-1:0]                    inj_mask
);

  logic                 core_rst_n;
  logic                 core_srst_n;
  logic                 sync_test_mode;
  logic [NUM_REQ-1:0]   reset_gnt;
  logic                 reset_rvalid;
  logic [2:0]           reset_rid;
  logic [DATA_W-1:0]    reset_rdata;
  logic                 reset_rerr_single;
  logic                 reset_rerr_double;
  logic                 reset_inj_done;
  logic [NUM_REQ-1:0]   mutant_gnt;
  logic                 mutant_rvalid;
  logic [2:0]           mutant_rid;
  logic [DATA_W-1:0]    mutant_rdata;
  logic                 mutant_rerr_single;
  logic                 mutant_rerr_double;
  logic                 mutant_inj_done;

  // Core reset as in vcb. Only the bypass task leaves test_mode free.
`ifdef BYPASS
  assign sync_test_mode = test_mode;
`else
  assign sync_test_mode = 1'b0;
`endif

  vcb_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (sync_test_mode),
    .rst_out_n  (core_rst_n),
    .srst_out_n (core_srst_n)
  );

  // Banks
  bank u_reset (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .wframe      (wframe),
    .gnt         (reset_gnt),
    .scrub_hold  (scrub_hold),
    .rvalid      (reset_rvalid),
    .rid         (reset_rid),
    .rdata       (reset_rdata),
    .rerr_single (reset_rerr_single),
    .rerr_double (reset_rerr_double),
    .inj_valid   (inj_valid),
    .inj_port    (inj_port),
    .inj_mask    (inj_mask),
    .inj_done    (reset_inj_done)
  );

  // The proof script removes the reset of rid here
  bank u_mutant (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .wframe      (wframe),
    .gnt         (mutant_gnt),
    .scrub_hold  (scrub_hold),
    .rvalid      (mutant_rvalid),
    .rid         (mutant_rid),
    .rdata       (mutant_rdata),
    .rerr_single (mutant_rerr_single),
    .rerr_double (mutant_rerr_double),
    .inj_valid   (inj_valid),
    .inj_port    (inj_port),
    .inj_mask    (inj_mask),
    .inj_done    (mutant_inj_done)
  );

  // Power-on reset
  power_on_reset u_power_on (
    .rst_n (rst_core_n)
  );

  // Both banks hold the same read word. read_word loads only from the
  // macros, which are free here, and rid feeds no logic inside the bank
  // (checked in the proof script), so both pairs of macros see the same
  // inputs from a common start state and return the same words.
  always_comb begin
    assume (u_mutant.read_word == u_reset.read_word);
  end

  // First release seen
  logic released = 1'b0;

  always_ff @(posedge clk_core) begin
    released <= released | core_rst_n;
  end

  // Shared state. These hold the induction, since a difference here could
  // stay hidden for a whole initialization sweep before it reaches rid.
  always_comb begin
    assert (u_mutant.sweep_busy == u_reset.sweep_busy);
    assert (u_mutant.sweep_addr == u_reset.sweep_addr);
    assert (u_mutant.rr_first == u_reset.rr_first);
    assert (u_mutant.write_back == u_reset.write_back);
    assert (u_mutant.mem_id_q == u_reset.mem_id_q);
    assert (u_mutant.read1_id == u_reset.read1_id);
    assert (u_mutant.read2_id == u_reset.read2_id);
  end

  // rid and rvalid outside the core reset
  always_comb begin
    if (core_rst_n) begin
      assert (mutant_rid == reset_rid);
      assert (mutant_rvalid == reset_rvalid);
    end
  end

  // Release, and a later reset
  always_comb begin
    cover (core_rst_n);
    cover (released && !core_rst_n);
  end

endmodule
