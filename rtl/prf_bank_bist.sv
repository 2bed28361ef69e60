module prf_bank_bist
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic bist_en,
  input logic bist_clear,
  input logic bist_we,
  input logic bist_re,
  input logic [$clog2(SLOTS*ARCH_ENTRIES)-1:0] bist_addr,
  input logic bist_wdata,
  input logic bist_expect,
  input logic [1:0][DATA_BITS-1:0] ram_data,
  output logic active,
  output logic write,
  output logic read,
  output logic [$clog2(SLOTS*ARCH_ENTRIES)-1:0] address,
  output logic data,
  output logic [1:0] fail
);

  logic clear;
  logic expected;
  logic compare;
  logic compare_expected;
  logic [1:0] mismatch;

  // input registers
  always_ff @(posedge clk) begin
    active <= bist_en;
    clear <= bist_clear;
    write <= bist_we;
    read <= bist_re;
    address <= bist_addr;
    data <= bist_wdata;
    expected <= bist_expect;
  end

  // compare in the cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare <= 1'b0;
    else
      compare <= active & read;
  end

  always_ff @(posedge clk) begin
    compare_expected <= expected;
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_compare
    assign mismatch[ram] = compare & |(ram_data[ram] ^ {DATA_BITS{compare_expected}});
  end

  // sticky fail bits
  // a mismatch at the same edge as a clear is kept, because its read was issued before the clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= '0;
    else
      fail <= (fail & ~{2{clear}}) | mismatch;
  end

endmodule
