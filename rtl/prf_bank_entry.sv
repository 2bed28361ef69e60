module prf_bank_entry
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write_enable,
  input logic [DATA_BITS-1:0] write_data,
  input logic checkpoint_enable,
  input logic abort_enable,
  output logic [DATA_BITS-1:0] active,
  output logic [DATA_BITS-1:0] shadow,
  output logic select
);

  logic active_clk;
  logic shadow_clk;
  logic shadow_enable;

  // active copy
  prf_clock_gate u_active_gate (
    .clk_in(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .clk_out(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= write_data;
  end

  // shadow copy
  // an entry that already reads its shadow keeps it, so its live value is what the checkpoint holds
  assign shadow_enable = checkpoint_enable & ~select;

  prf_clock_gate u_shadow_gate (
    .clk_in(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .clk_out(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= active;
  end

  // select bit
  // a write at the same edge as an abort clears the bit
  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= 1'b0;
    else if (write_enable)
      select <= 1'b0;
    else if (abort_enable)
      select <= 1'b1;
  end

endmodule
