// read with read_verilog, because read_slang has no $global_clock
module global_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
