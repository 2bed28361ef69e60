module fakeregfile_64x64 (
  input wire rclk,
  input wire ren_in,
  input wire [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input wire wclk,
  input wire wen_in,
  input wire [5:0] waddr_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // read port: the output register holds while ren_in is low
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
