// Bank macro wrappers as black boxes
(* blackbox *)
module vcb_sram_1p512x64 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [63:0] din,
  output [63:0] dout
);
endmodule

(* blackbox *)
module vcb_sram_1p512x16 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [15:0] din,
  output [15:0] dout
);
endmodule
