module frame_rules (
  input logic test_rst_n,
  input logic scan_en
);

  typedef enum logic [1:0] {
    BLANK,
    SHIFT,
    CAPTURE
  } kind_t;

  logic test_clk;
  logic test_mode;
  logic checking;
  logic running;
  logic [2:0] frame_state;

  formal_clock_source u_clock (
    .clk(test_clk)
  );

  formal_static u_test_mode (
    .value(test_mode)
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

  // scan_en at the last two frame starts decides the frame
  // Reset counts as scan_en low, and the first frame after it is blank.
  logic [1:0] samples;
  logic started;
  kind_t kind;
  logic scan_enable_expected;

  always_ff @(posedge test_clk) begin
    if (!running) begin
      samples <= 2'b00;
      started <= 1'b0;
      kind <= BLANK;
      scan_enable_expected <= 1'b0;
    end else if (frame_state == 3'd4) begin
      samples <= {samples[0], scan_en};
      started <= 1'b1;
      scan_enable_expected <= samples[0];
      if (!started || samples[0] != samples[1])
        kind <= BLANK;
      else if (samples[0])
        kind <= SHIFT;
      else
        kind <= CAPTURE;
    end
  end

  // pulses of the frame
  logic [4:0] open_expected;

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      case (kind)
        SHIFT: open_expected[group] = frame_state == 3'(group);
        CAPTURE: open_expected[group] = frame_state == 3'd0;
        default: open_expected[group] = 1'b0;
      endcase
    end
  end

  logic scan_enable_before;

  formal_previous u_scan_enable_before (
    .d(scan_enable),
    .q(scan_enable_before)
  );

  always_comb begin
    if (checking) begin
      assert (shift_clk == (open_expected & {5{test_clk & test_mode}}));
      assert (scan_enable == (scan_enable_expected & test_mode));
      if (kind == BLANK)
        assert (shift_clk == 5'd0);
      if (scan_enable != scan_enable_before) begin
        assert (test_clk && frame_state == 3'd0);
        assert (kind == BLANK);
      end
    end
  end

  // reach every kind of frame and both changes of mode
  always_comb begin
    if (checking && test_mode) begin
      cover (kind == SHIFT && shift_clk[4]);
      cover (kind == CAPTURE && shift_clk == 5'b11111);
      cover (scan_enable && !scan_enable_before && started);
      cover (!scan_enable && scan_enable_before);
    end
  end

endmodule
