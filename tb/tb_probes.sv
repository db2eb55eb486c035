// Event counters bound into the design for the local build only
`timescale 1ns / 1ps

// A scrub write-back while a port write to the scrubbed word waits
module tb_scrub_meeting
  import vcb_pkg::*;
(
  input logic                                clk,
  input logic [NUM_REQ-1:0]                  req,
  input logic [NUM_REQ-1:0]                  we,
  input logic [NUM_REQ-1:0][BANK_ADDR_W-1:0] addr,
  input logic                                write_back,
  input logic [BANK_ADDR_W-1:0]              scrub_read_addr
);

  initial vcb_tb_pkg::probes_bound = 1;

  always @(posedge clk) begin
    if (write_back) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req[p] && we[p] && addr[p] == scrub_read_addr) vcb_tb_pkg::scrub_meetings++;
      end
    end
  end

endmodule

bind bank tb_scrub_meeting u_scrub_meeting (
  .clk             (clk),
  .req             (req),
  .we              (we),
  .addr            (addr),
  .write_back      (write_back),
  .scrub_read_addr (scrub_read_addr)
);

// The last read of a frame granted with fewer than two words reserved
module tb_short_last_read (
  input logic       clk,
  input logic [3:0] bank_req,
  input logic [3:0] bank_gnt,
  input logic       request_final,
  input logic [1:0] reserved
);

  always @(posedge clk) begin
    if ((bank_req & bank_gnt) != '0 && request_final && reserved != 2'd2) vcb_tb_pkg::short_last_reads++;
  end

endmodule

bind frame_reader tb_short_last_read u_short_last_read (
  .clk           (clk),
  .bank_req      (bank_req),
  .bank_gnt      (bank_gnt),
  .request_final (request_final),
  .reserved      (reserved)
);
