module scan_frame_edges (
  input logic test_rst_n,
  input logic test_mode,
  input logic scan_en
);

  logic test_clk;
  logic checking;
  logic running;
  logic [2:0] frame_state;

  formal_clock_source u_clock (
    .clk(test_clk)
  );

  formal_frame u_frame (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .checking(checking),
    .running(running),
    .frame_state(frame_state)
  );

  logic [4:0] shift_clk;
  logic scan_enable;
  logic scan_frame;

  prf_shift_clock_gen u_generator (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .shift_clk(shift_clk),
    .scan_enable(scan_enable),
    .scan_frame(scan_frame)
  );

  logic scan_frame_before;

  formal_previous u_scan_frame_before (
    .d(scan_frame),
    .q(scan_frame_before)
  );

  // high exactly in state 0, and changed only by the edges that start
  // states 0 and 1
  always_comb begin
    if (checking) begin
      assert (scan_frame == (frame_state == 3'd0));
      if (scan_frame != scan_frame_before) begin
        assert (test_clk);
        assert (frame_state == (scan_frame ? 3'd0 : 3'd1));
      end
    end
  end

  // a frame start is reached
  always_comb begin
    if (checking)
      cover (scan_frame && !scan_frame_before && frame_state == 3'd0 && running);
  end

endmodule
