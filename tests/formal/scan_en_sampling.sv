module scan_en_sampling (
  input logic test_rst_n,
  input logic test_mode,
  input logic scan_en_first,
  input logic scan_en_second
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

  // two copies, scan_en apart outside the sampling cycle
  logic [4:0] shift_clk_first;
  logic [4:0] shift_clk_second;
  logic scan_enable_first;
  logic scan_enable_second;
  logic scan_frame_first;
  logic scan_frame_second;

  prf_shift_clock_gen u_first (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en_first),
    .shift_clk(shift_clk_first),
    .scan_enable(scan_enable_first),
    .scan_frame(scan_frame_first)
  );

  prf_shift_clock_gen u_second (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en_second),
    .shift_clk(shift_clk_second),
    .scan_enable(scan_enable_second),
    .scan_frame(scan_frame_second)
  );

  // The copies see one scan_en only in state 4, the cycle that ends at the
  // frame start. The edge itself takes the value from before it.
  always_comb begin
    if (running && frame_state == 3'd4)
      assume (scan_en_first == scan_en_second);
  end

  always_comb begin
    if (checking) begin
      assert (scan_frame_first == (frame_state == 3'd0));
      assert (shift_clk_first == shift_clk_second);
      assert (scan_enable_first == scan_enable_second);
      assert (scan_frame_first == scan_frame_second);
    end
  end

  // shift pulses and a change of mode with the copies' scan_en apart
  always_comb begin
    if (checking && scan_en_first != scan_en_second) begin
      cover (shift_clk_first[4]);
      cover (scan_enable_first && test_mode);
    end
  end

endmodule
