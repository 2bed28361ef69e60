module formal_frame (
  input logic test_clk,
  input logic test_rst_n,
  output logic checking,
  output logic running,
  output logic [2:0] frame_state
);

  logic [3:0] reset_cycles = 4'd0;
  logic released = 1'b0;
  logic reset_stage1;
  logic reset_stage2;

  // reset low for 8 test_clk cycles, then high for good
  always_ff @(posedge test_clk) begin
    if (reset_cycles < 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    released <= released | test_rst_n;
  end

  always_comb begin
    if (reset_cycles < 4'd8)
      assume (!test_rst_n);
    if (released)
      assume (test_rst_n);
  end

  assign checking = reset_cycles == 4'd8;

  // frame of the specification
  // The reset passes two synchronizer stages and leaves the frame in its
  // last state, so state 0 follows the first cycle out of reset.
  always_ff @(posedge test_clk) begin
    reset_stage1 <= test_rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign running = reset_stage2;

  always_ff @(posedge test_clk) begin
    if (!running)
      frame_state <= 3'd4;
    else if (frame_state >= 3'd4)
      frame_state <= 3'd0;
    else
      frame_state <= frame_state + 3'd1;
  end

  // model invariant, for the induction
  always_comb begin
    if (checking)
      assert (frame_state <= 3'd4);
  end

endmodule
