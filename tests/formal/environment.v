// read with read_verilog -formal, because these need the global clock and
// $anyconst, which read_slang does not provide

module formal_clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

module formal_previous (
  input wire d,
  output reg q
);

  always @($global_clock)
    q <= d;

endmodule

module formal_static (
  output wire value
);

  assign value = $anyconst;

endmodule
