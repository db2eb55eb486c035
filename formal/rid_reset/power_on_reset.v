// Core reset asserted in the first state. Plain Verilog, since read_slang has
// no $initstate.
module power_on_reset (
  input rst_n
);

`ifndef NORESET
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end
`endif

endmodule
