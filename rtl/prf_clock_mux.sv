module prf_clock_mux (
  input logic clk_func,
  input logic clk_test,
  input logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // static select, so a plain and-or cell serves as the clock multiplexer
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(test_mode_n),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
