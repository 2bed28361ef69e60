module prf_macro_clock_gate (
  input logic clk_in,
  input logic enable,
  input logic test_enable,
  output logic clk_out
);

  // A macro clock pin takes 25 fF, more than an ICGx1 drives within the
  // clock slew limit.
  ICGx3_ASAP7_75t_R u_icg (
    .CLK(clk_in),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_out)
  );

endmodule
