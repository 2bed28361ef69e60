module prf_ctx_ram (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic write,
  input logic [5:0] address,
  input logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clk;

  // clocked only when accessed
  prf_macro_clock_gate u_gate (
    .clk_in(clk),
    .enable(enable),
    .test_enable(scan_en),
    .clk_out(ram_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
