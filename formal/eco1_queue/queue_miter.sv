// The frame reader beside a bank model that returns each read four cycles
// after its grant, with every other input free: at most two reads are in
// flight, and each error event names the word of its own read.
module queue_miter
  import vcb_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           sched_valid,
  input logic [VC_W-1:0]                sched_vc,
  input logic [4:0]                     sched_cells,
  input logic                           sched_idle,
  input logic                           deq_valid,
  input logic [CELL_W-1:0]              deq_cell,
  input logic [META_W-1:0]              deq_meta,
  input logic                           free_gnt,
  input logic [NUM_BANKS-1:0]           gnt,
  input logic [NUM_BANKS-1:0]           other_valid,
  input logic [NUM_BANKS-1:0]           rerr_single,
  input logic [NUM_BANKS-1:0]           rerr_double,
  input logic                           fr_ready,
  input logic                           fr_abort,
  input logic                           fw_ready
);
  logic sched_req, deq_req, free_req, fr_start, fw_valid, fw_bad, evt_c, evt_u;
  logic [VC_W-1:0] deq_vc, free_vc;
  logic [CELL_W-1:0] free_cell;
  logic [NUM_BANKS-1:0] bank_req;
  logic [BANK_ADDR_W-1:0] bank_addr;
  logic [NUM_BANKS-1:0] bank_rvalid;
  logic [NUM_BANKS-1:0][2:0] bank_rid;
  logic [5:0] fr_vc;
  logic [10:0] fr_fhp;
  logic [4:0] fr_cells;
  logic [DATA_W-1:0] fw_data;
  logic [1:0] evt_bank;
  logic [BANK_ADDR_W-1:0] evt_addr;

  // bank model: fixed four-cycle return of every reader grant
  logic [3:0] p_valid;
  logic [3:0][1:0] p_bank;
  logic [3:0][BANK_ADDR_W-1:0] p_addr;
  logic granted;
  logic [1:0] granted_bank;
  logic [2:0] outstanding;
  logic ret_q;
  logic [1:0] ret_bank_q;
  logic [BANK_ADDR_W-1:0] ret_addr_q;

  assign granted = |(bank_req & gnt);
  always_comb begin
    granted_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) if (bank_req[b]) granted_bank = granted_bank | 2'(b);
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rvalid[b] = (p_valid[3] && p_bank[3] == 2'(b)) || other_valid[b];
      bank_rid[b] = (p_valid[3] && p_bank[3] == 2'(b)) ? 3'd4 : 3'd5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= '0;
      outstanding <= '0;
      ret_q <= 1'b0;
    end else begin
      p_valid <= {p_valid[2:0], granted};
      outstanding <= outstanding + 3'(granted) - 3'(p_valid[3]);
      ret_q <= p_valid[3];
    end
  end
  always_ff @(posedge clk) begin
    p_bank <= {p_bank[2:0], granted_bank};
    p_addr <= {p_addr[2:0], bank_addr};
    ret_bank_q <= p_bank[3];
    ret_addr_q <= p_addr[3];
  end

  // properties
  always_comb begin
    if (rst_n) begin
      assert (outstanding <= 3'd2);
      if (ret_q) begin
        assert (evt_bank == ret_bank_q);
        assert (evt_addr == ret_addr_q);
      end
    end
  end

  // strengthening invariants for induction
  logic [2:0] staged;
  assign staged = 3'(p_valid[0]) + 3'(p_valid[1]) + 3'(p_valid[2]) + 3'(p_valid[3]);
  always_comb begin
    if (rst_n) begin
      assert (outstanding == staged);
      assert (u.in_flight <= 2'd2);
      assert (u.reserved <= 2'd2);
      assert (3'(u.in_flight) == outstanding + 3'(bank_req != '0));
      if (u.discarding) begin
        assert (u.reserved == '0);
        assert (u.buffer_count == '0);
      end else begin
        assert (3'(u.reserved) == 3'(u.in_flight) + 3'(u.buffer_count));
      end
      assert ((u.flight_wr ^ u.flight_rd) == outstanding[0]);
      // queue entries against the stages, oldest first
      if (outstanding != '0) begin
        if (p_valid[3]) begin
          assert (u.flight_bank[u.flight_rd] == p_bank[3] && u.flight_addr[u.flight_rd] == p_addr[3]);
        end else if (p_valid[2]) begin
          assert (u.flight_bank[u.flight_rd] == p_bank[2] && u.flight_addr[u.flight_rd] == p_addr[2]);
        end else if (p_valid[1]) begin
          assert (u.flight_bank[u.flight_rd] == p_bank[1] && u.flight_addr[u.flight_rd] == p_addr[1]);
        end else begin
          assert (u.flight_bank[u.flight_rd] == p_bank[0] && u.flight_addr[u.flight_rd] == p_addr[0]);
        end
      end
      if (outstanding == 3'd2) begin
        if (p_valid[0]) begin
          assert (u.flight_bank[~u.flight_rd] == p_bank[0] && u.flight_addr[~u.flight_rd] == p_addr[0]);
        end else if (p_valid[1]) begin
          assert (u.flight_bank[~u.flight_rd] == p_bank[1] && u.flight_addr[~u.flight_rd] == p_addr[1]);
        end else begin
          assert (u.flight_bank[~u.flight_rd] == p_bank[2] && u.flight_addr[~u.flight_rd] == p_addr[2]);
        end
      end
    end
  end

  // one request at a time, as the reader makes them
  always_comb begin
    if (rst_n) assert ((bank_req & (bank_req - 4'd1)) == 4'd0);
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  frame_reader u (
    .clk (clk), .rst_n (rst_n),
    .sched_req (sched_req), .sched_valid (sched_valid), .sched_vc (sched_vc), .sched_cells (sched_cells),
    .sched_idle (sched_idle),
    .deq_req (deq_req), .deq_vc (deq_vc), .deq_valid (deq_valid), .deq_cell (deq_cell), .deq_meta (deq_meta),
    .free_req (free_req), .free_cell (free_cell), .free_vc (free_vc), .free_gnt (free_gnt),
    .bank_req (bank_req), .bank_addr (bank_addr), .bank_gnt (gnt), .bank_rvalid (bank_rvalid),
    .bank_rid (bank_rid), .bank_rdata ('0), .bank_rerr_single (rerr_single), .bank_rerr_double (rerr_double),
    .fr_start (fr_start), .fr_vc (fr_vc), .fr_fhp (fr_fhp), .fr_cells (fr_cells), .fr_ready (fr_ready),
    .fr_abort (fr_abort), .fw_valid (fw_valid), .fw_data (fw_data), .fw_bad (fw_bad), .fw_ready (fw_ready),
    .evt_ecc_corrected (evt_c), .evt_ecc_uncorrectable (evt_u), .evt_ecc_bank (evt_bank), .evt_ecc_addr (evt_addr)
  );
endmodule
