module prf_ckpt_ram (
  input logic clk,
  input logic scan_en,
  input logic read_enable,
  input logic [5:0] read_address,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [5:0] write_address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // each port is clocked only when it is accessed
  prf_macro_clock_gate u_read_gate (
    .clk_in(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .clk_out(read_clk)
  );

  prf_macro_clock_gate u_write_gate (
    .clk_in(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .clk_out(write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
