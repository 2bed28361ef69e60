module prf_shift_clock_gen (
  input logic test_clk,
  input logic test_rst_n,
  input logic test_mode,
  input logic scan_en,
  output logic [4:0] shift_clk,
  output logic scan_enable,
  output logic scan_frame
);

  typedef enum logic [1:0] {
    FRAME_BLANK,
    FRAME_SHIFT,
    FRAME_CAPTURE
  } frame_kind_t;

  logic reset_n;
  logic [2:0] state;
  logic frame_end;

  logic scan_request;
  logic scan_enable_q;
  frame_kind_t frame_kind;
  frame_kind_t next_frame_kind;

  logic next_frame_target;
  logic [2:0] target_state;
  frame_kind_t target_kind;
  logic [4:0] gate_enable_next;
  logic [4:0] gate_enable;

  prf_sync u_reset_sync (
    .clk(test_clk),
    .d(test_rst_n),
    .q(reset_n)
  );

  // frame counter
  // Reset leaves the counter in state 4, so the first cycle after reset is
  // followed by state 0 with scan_frame high.
  assign frame_end = state == 3'd4;

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      state <= 3'd4;
      scan_frame <= 1'b0;
    end else begin
      state <= frame_end ? 3'd0 : state + 3'd1;
      scan_frame <= frame_end;
    end
  end

  // frame mode
  // scan_en sampled at the start of one frame decides the frame after it. A
  // change of mode gives a blank frame, and the scan enable changes at its start.
  always_comb begin
    if (scan_request != scan_enable_q)
      next_frame_kind = FRAME_BLANK;
    else if (scan_enable_q)
      next_frame_kind = FRAME_SHIFT;
    else
      next_frame_kind = FRAME_CAPTURE;
  end

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      scan_request <= 1'b0;
      scan_enable_q <= 1'b0;
      frame_kind <= FRAME_BLANK;
    end else if (frame_end) begin
      scan_request <= scan_en & test_mode;
      scan_enable_q <= scan_request;
      frame_kind <= next_frame_kind;
    end
  end

  assign scan_enable = scan_enable_q & test_mode;

  // gate enables
  // Each enable is decoded two states before its pulse and registered, so it is
  // stable for the whole test_clk cycle before the gate opens. test_mode is
  // applied behind the register: it changes only while test_clk is stopped,
  // so the gate input cannot glitch, and the first frame after test_mode rises
  // keeps the enables registered before it.
  assign next_frame_target = state >= 3'd3;
  assign target_state = next_frame_target ? state - 3'd3 : state + 3'd2;

  always_comb begin
    if (next_frame_target)
      target_kind = next_frame_kind;
    else
      target_kind = frame_kind;
  end

  always_comb begin
    for (int gate = 0; gate < 5; gate++) begin
      case (target_kind)
        FRAME_SHIFT: gate_enable_next[gate] = target_state == 3'(gate);
        FRAME_CAPTURE: gate_enable_next[gate] = target_state == 3'd0;
        default: gate_enable_next[gate] = 1'b0;
      endcase
    end
  end

  always_ff @(posedge test_clk) begin
    if (!reset_n)
      gate_enable <= '0;
    else
      gate_enable <= gate_enable_next;
  end

  // shift clock gates
  // SE stays tied low on these five, because they make the shift clocks and
  // scan insertion must not force them open.
  prf_clock_gate u_shift_gate0 (
    .clk_in(test_clk),
    .enable(gate_enable[0] & test_mode),
    .test_enable(1'b0),
    .clk_out(shift_clk[0])
  );

  prf_clock_gate u_shift_gate1 (
    .clk_in(test_clk),
    .enable(gate_enable[1] & test_mode),
    .test_enable(1'b0),
    .clk_out(shift_clk[1])
  );

  prf_clock_gate u_shift_gate2 (
    .clk_in(test_clk),
    .enable(gate_enable[2] & test_mode),
    .test_enable(1'b0),
    .clk_out(shift_clk[2])
  );

  prf_clock_gate u_shift_gate3 (
    .clk_in(test_clk),
    .enable(gate_enable[3] & test_mode),
    .test_enable(1'b0),
    .clk_out(shift_clk[3])
  );

  prf_clock_gate u_shift_gate4 (
    .clk_in(test_clk),
    .enable(gate_enable[4] & test_mode),
    .test_enable(1'b0),
    .clk_out(shift_clk[4])
  );

endmodule
