module fakeram7_64x256 (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [5:0] addr_in,
  input wire [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // single port: a write leaves rd_out unchanged, a read loads it
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
