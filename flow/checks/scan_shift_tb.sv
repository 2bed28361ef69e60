`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real TEST_PERIOD = 1.6;
  localparam int RESET_CYCLES = 10;
  localparam int GROUPS = 5;
  localparam int TOP_GROUP = 4;
  // offsets from the rising edge of scan_frame, in ns
  localparam real SCAN_IN_AT = 1.0;
  localparam real CLOCK_SAMPLE_AT = 0.35;
  localparam real STROBE_AT = 7.5;
  localparam real DATA_SAMPLE_AT = 7.8;
  localparam real ENABLE_EARLIEST = 0.2;
  localparam real ENABLE_LATEST = 7.6;
  // extra scan_en changes and shift pauses with +scan_en=random
  localparam int EXTRA_PAIRS = 2;
  localparam int MAX_CHANGES = 2 * EXTRA_PAIRS + 1;
  localparam int PAUSE_ODDS = 200;
  localparam int PAUSE_MARGIN = 4;
  localparam int PAUSES_PER_LOAD = 10;
  localparam real PULSE_TOLERANCE = 0.2;
  localparam int REPORTED = 10;

  typedef enum int {
    BLANK,
    SHIFT,
    CAPTURE
  } frame_kind_t;

  // chain count and lengths of the netlist
  `include "scan_shift_sizes.svh"

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire scan_frame;

  logic [7:0] rd_req_valid;
  logic [6:0] rd_req_addr [8];
  wire [7:0] rd_req_ready;
  wire [7:0] rd_rsp_valid;
  wire [63:0] rd_rsp_data [8];
  logic [7:0] rd_rsp_ready;
  logic [3:0] wr_valid;
  logic [6:0] wr_addr [4];
  logic [63:0] wr_data [4];
  wire [3:0] wr_ready;
  logic cmd_valid;
  logic [31:0] cmd_data;
  wire cmd_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  logic rsp_ready;

  prf dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_frame(scan_frame),
    .rd0_req_valid(rd_req_valid[0]),
    .rd0_req_addr(rd_req_addr[0]),
    .rd0_req_ready(rd_req_ready[0]),
    .rd0_rsp_valid(rd_rsp_valid[0]),
    .rd0_rsp_data(rd_rsp_data[0]),
    .rd0_rsp_ready(rd_rsp_ready[0]),
    .rd1_req_valid(rd_req_valid[1]),
    .rd1_req_addr(rd_req_addr[1]),
    .rd1_req_ready(rd_req_ready[1]),
    .rd1_rsp_valid(rd_rsp_valid[1]),
    .rd1_rsp_data(rd_rsp_data[1]),
    .rd1_rsp_ready(rd_rsp_ready[1]),
    .rd2_req_valid(rd_req_valid[2]),
    .rd2_req_addr(rd_req_addr[2]),
    .rd2_req_ready(rd_req_ready[2]),
    .rd2_rsp_valid(rd_rsp_valid[2]),
    .rd2_rsp_data(rd_rsp_data[2]),
    .rd2_rsp_ready(rd_rsp_ready[2]),
    .rd3_req_valid(rd_req_valid[3]),
    .rd3_req_addr(rd_req_addr[3]),
    .rd3_req_ready(rd_req_ready[3]),
    .rd3_rsp_valid(rd_rsp_valid[3]),
    .rd3_rsp_data(rd_rsp_data[3]),
    .rd3_rsp_ready(rd_rsp_ready[3]),
    .rd4_req_valid(rd_req_valid[4]),
    .rd4_req_addr(rd_req_addr[4]),
    .rd4_req_ready(rd_req_ready[4]),
    .rd4_rsp_valid(rd_rsp_valid[4]),
    .rd4_rsp_data(rd_rsp_data[4]),
    .rd4_rsp_ready(rd_rsp_ready[4]),
    .rd5_req_valid(rd_req_valid[5]),
    .rd5_req_addr(rd_req_addr[5]),
    .rd5_req_ready(rd_req_ready[5]),
    .rd5_rsp_valid(rd_rsp_valid[5]),
    .rd5_rsp_data(rd_rsp_data[5]),
    .rd5_rsp_ready(rd_rsp_ready[5]),
    .rd6_req_valid(rd_req_valid[6]),
    .rd6_req_addr(rd_req_addr[6]),
    .rd6_req_ready(rd_req_ready[6]),
    .rd6_rsp_valid(rd_rsp_valid[6]),
    .rd6_rsp_data(rd_rsp_data[6]),
    .rd6_rsp_ready(rd_rsp_ready[6]),
    .rd7_req_valid(rd_req_valid[7]),
    .rd7_req_addr(rd_req_addr[7]),
    .rd7_req_ready(rd_req_ready[7]),
    .rd7_rsp_valid(rd_rsp_valid[7]),
    .rd7_rsp_data(rd_rsp_data[7]),
    .rd7_rsp_ready(rd_rsp_ready[7]),
    .wr0_valid(wr_valid[0]),
    .wr0_addr(wr_addr[0]),
    .wr0_data(wr_data[0]),
    .wr0_ready(wr_ready[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_addr(wr_addr[1]),
    .wr1_data(wr_data[1]),
    .wr1_ready(wr_ready[1]),
    .wr2_valid(wr_valid[2]),
    .wr2_addr(wr_addr[2]),
    .wr2_data(wr_data[2]),
    .wr2_ready(wr_ready[2]),
    .wr3_valid(wr_valid[3]),
    .wr3_addr(wr_addr[3]),
    .wr3_data(wr_data[3]),
    .wr3_ready(wr_ready[3]),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready)
  );

  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // chain model: the expected QN of every scan cell, in shift order
  logic [MAX_LENGTH-1:0] expected [CHAINS];
  logic [MAX_LENGTH-1:0] known [CHAINS];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] mask [CHAINS];
  logic [MAX_LENGTH-1:0] state [CHAINS];
  logic [MAX_LENGTH-1:0] data [CHAINS];
  logic [MAX_LENGTH-1:0] pulsed [CHAINS];
  logic [MAX_LENGTH-1:0] inversion [CHAINS];
  logic out_inversion [CHAINS];
  int length [CHAINS];
  wire [GROUPS-1:0] group_clock;

  int seed = 1;
  int first_seed;
  int captures = 2;
  int shifts_total = 0;
  int frame = 0;
  int shift_frames = 0;
  int capture_frames = 0;
  int blank_frames = 0;
  int enable_changes = 0;
  int peek_checks = 0;
  int peek_errors = 0;
  int capture_checks = 0;
  int capture_errors = 0;
  int captured_cells = 0;
  int held_cells = 0;
  int unknown_captures = 0;
  int out_checks = 0;
  int out_errors = 0;
  int unloaded_bits = 0;
  int pulse_errors = 0;
  int reported = 0;
  int chain_errors [CHAINS];
  string enable_offsets = "";
  string enable_mode = "planned";
  bit random_enable = 1'b0;
  realtime change_offsets [MAX_CHANGES];
  int changed_frames = 0;
  int changes_by_cycle [5];
  realtime earliest_change = 8.0;
  realtime latest_change = 0.0;
  int pauses = 0;
  int pauses_allowed = 0;
  string errors_by_chain;

  // chain order, inversions, group clocks and the cell peeks of the netlist
  `include "scan_shift_peeks.svh"

  // group clocks, watched between strobes
  int pulses [GROUPS];
  realtime first_pulse [GROUPS];
  realtime last_edge = 0.0;

  always @(posedge test_clk) last_edge = $realtime;

  for (genvar g = 0; g < GROUPS; g++) begin : g_monitor
    always @(posedge group_clock[g]) begin
      if (pulses[g] == 0)
        first_pulse[g] = $realtime;
      pulses[g]++;
    end
  end

  function automatic frame_kind_t kind_of(logic older, logic newer);
    if (older != newer)
      return BLANK;
    if (newer)
      return SHIFT;
    return CAPTURE;
  endfunction

  task automatic report(string text);
    if (reported < REPORTED)
      $display("scan_shift: error: %s", text);
    reported++;
  endtask

  task automatic check_pulses(frame_kind_t kind, realtime frame_edge);
    realtime offset;
    for (int g = 0; g < GROUPS; g++) begin
      offset = first_pulse[g] - frame_edge;
      case (kind)
        SHIFT:
          if (pulses[g] != 1 || offset < g * TEST_PERIOD - PULSE_TOLERANCE || offset > g * TEST_PERIOD + PULSE_TOLERANCE) begin
            pulse_errors++;
            report($sformatf("frame %0d (shift): group %0d pulsed %0d times, first at %.2f ns", frame, g, pulses[g], offset));
          end
        CAPTURE:
          if (pulses[g] != 1 || offset < -PULSE_TOLERANCE || offset > PULSE_TOLERANCE) begin
            pulse_errors++;
            report($sformatf("frame %0d (capture): group %0d pulsed %0d times, first at %.2f ns", frame, g, pulses[g], offset));
          end
        default:
          if (pulses[g] != 0) begin
            pulse_errors++;
            report($sformatf("frame %0d (blank): group %0d pulsed %0d times", frame, g, pulses[g]));
          end
      endcase
      pulses[g] = 0;
    end
  endtask

  task automatic check_cells(string when);
    read_state();
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < length[c]; k++)
        if (known[c][k]) begin
          peek_checks++;
          if (state[c][k] !== expected[c][k]) begin
            peek_errors++;
            chain_errors[c]++;
            report($sformatf("%s: chain %0d cell %0d (%s) holds %b, %b expected", when, c, k, cell_name(c, k),
                             state[c][k], expected[c][k]));
          end
        end
  endtask

  // a cell that saw the capture pulse holds !D, any other keeps its bit
  task automatic check_capture();
    read_state();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < length[c]; k++) begin
        capture_checks++;
        if (pulsed[c][k] === 1'b1) begin
          captured_cells++;
          if (state[c][k] !== !data[c][k]) begin
            capture_errors++;
            chain_errors[c]++;
            report($sformatf("capture: chain %0d cell %0d (%s) holds %b with D %b", c, k, cell_name(c, k), state[c][k],
                             data[c][k]));
          end
        end else if (pulsed[c][k] === 1'b0) begin
          held_cells++;
          if (known[c][k] && state[c][k] !== expected[c][k]) begin
            capture_errors++;
            chain_errors[c]++;
            report($sformatf("capture: chain %0d cell %0d (%s) had no clock and changed to %b", c, k, cell_name(c, k),
                             state[c][k]));
          end
        end else begin
          capture_errors++;
          chain_errors[c]++;
          report($sformatf("capture: chain %0d cell %0d (%s) clock is %b", c, k, cell_name(c, k), pulsed[c][k]));
        end
        if (state[c][k] !== 1'b0 && state[c][k] !== 1'b1)
          unknown_captures++;
      end
      expected[c] = state[c];
      known[c] = mask[c];
      for (int k = 0; k < length[c]; k++)
        if (state[c][k] !== 1'b0 && state[c][k] !== 1'b1)
          known[c][k] = 1'b0;
      captured[c] = known[c];
    end
  endtask

  task automatic shift_model(logic [CHAINS-1:0] bits);
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = ~({expected[c][MAX_LENGTH-2:0], bits[c]} ^ inversion[c]) & mask[c];
      known[c] = {known[c][MAX_LENGTH-2:0], 1'b1} & mask[c];
      captured[c] = {captured[c][MAX_LENGTH-2:0], 1'b0};
    end
  endtask

  // scan_out shows the last cell of each chain after the bank's pulse
  task automatic check_outputs(bit fresh);
    logic bit_expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (!known[c][length[c]-1])
        continue;
      bit_expected = expected[c][length[c]-1] ^ out_inversion[c];
      out_checks++;
      if (fresh && captured[c][length[c]-1])
        unloaded_bits++;
      if (scan_out[c] !== bit_expected) begin
        out_errors++;
        chain_errors[c]++;
        report($sformatf("frame %0d: scan_out[%0d] is %b, %b expected", frame, c, scan_out[c], bit_expected));
      end
    end
  endtask

  task automatic sort_changes(int count);
    realtime swap;
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0; j--)
        if (change_offsets[j] < change_offsets[j - 1]) begin
          swap = change_offsets[j];
          change_offsets[j] = change_offsets[j - 1];
          change_offsets[j - 1] = swap;
        end
  endtask

  task automatic note_change(realtime offset);
    int cycle;
    enable_changes++;
    if (random_enable) begin
      cycle = $rtoi(offset / TEST_PERIOD);
      changes_by_cycle[cycle > 4 ? 4 : cycle]++;
      if (offset < earliest_change)
        earliest_change = offset;
      if (offset > latest_change)
        latest_change = offset;
    end else
      enable_offsets = {enable_offsets, $sformatf(" %.2f", offset)};
  endtask

  initial begin : protocol
    logic older;
    logic newer;
    logic level;
    logic [CHAINS-1:0] bits;
    frame_kind_t kind;
    frame_kind_t next_kind;
    realtime frame_edge;
    realtime change_at;
    bit shifting;
    bit done;
    int loads;
    int changes;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("scan_en=%s", enable_mode));
    if (enable_mode != "planned" && enable_mode != "random") begin
      $display("SCAN_SHIFT FAIL +scan_en=%s is neither planned nor random", enable_mode);
      $finish;
    end
    random_enable = enable_mode == "random";
    pauses_allowed = random_enable ? PAUSES_PER_LOAD * (captures + 1) : 0;
    for (int i = 0; i < 5; i++)
      changes_by_cycle[i] = 0;
    first_seed = seed;
    setup_chains();
    for (int c = 0; c < CHAINS; c++) begin
      mask[c] = '0;
      for (int k = 0; k < length[c]; k++)
        mask[c][k] = 1'b1;
      known[c] = '0;
      captured[c] = '0;
      expected[c] = '0;
    end
    for (int g = 0; g < GROUPS; g++)
      pulses[g] = 0;
    for (int c = 0; c < CHAINS; c++)
      chain_errors[c] = 0;

    // functional inputs and macro contents are fixed at random values
    rd_req_valid = $random(seed);
    rd_rsp_ready = $random(seed);
    wr_valid = $random(seed);
    for (int p = 0; p < 8; p++)
      rd_req_addr[p] = $random(seed);
    for (int p = 0; p < 4; p++) begin
      wr_addr[p] = $random(seed);
      wr_data[p] = {$random(seed), $random(seed)};
    end
    cmd_valid = $random(seed);
    cmd_data = $random(seed);
    rsp_ready = $random(seed);
    fill_macros();

    repeat (RESET_CYCLES) @(posedge test_clk);
    #(0.3) test_rst_n = 1'b1;

    // samples of scan_en at the last two frame starts; reset clears both
    older = 1'b0;
    newer = 1'b0;
    shifting = 1'b1;
    done = 1'b0;
    loads = 0;
    while (!done) begin
      @(posedge scan_frame);
      frame++;
      frame_edge = last_edge;
      if (frame == 1)
        for (int g = 0; g < GROUPS; g++)
          pulses[g] = 0;
      // the first frame after reset pulses no group
      kind = frame == 1 ? BLANK : kind_of(older, newer);
      older = newer;
      newer = scan_en;
      next_kind = kind_of(older, newer);

      // scan_en for the sample at the next frame start
      if (shifting)
        level = shift_frames + (kind == SHIFT) + (next_kind == SHIFT) < MAX_LENGTH || capture_frames == captures;
      else
        level = kind == CAPTURE || next_kind == CAPTURE;
      change_at = ENABLE_EARLIEST + (ENABLE_LATEST - ENABLE_EARLIEST) * ($unsigned($random(seed)) % 10000) / 10000.0;
      bits = {$random(seed)};
      changes = level !== scan_en;
      change_offsets[0] = change_at;
      if (random_enable) begin
        // one low sample in a shift run gives two blank frames and no capture
        if (shifting && level && kind == SHIFT && next_kind == SHIFT && shift_frames + PAUSE_MARGIN < MAX_LENGTH &&
            pauses < pauses_allowed && $unsigned($random(seed)) % PAUSE_ODDS == 0) begin
          level = 1'b0;
          changes = 1;
          pauses++;
        end
        changes += 2 * ($unsigned($random(seed)) % (EXTRA_PAIRS + 1));
        for (int i = 0; i < changes; i++)
          change_offsets[i] = ENABLE_EARLIEST + (ENABLE_LATEST - ENABLE_EARLIEST) * ($unsigned($random(seed)) % 10000) /
                              10000.0;
        sort_changes(changes);
      end
      if (changes > 0)
        changed_frames++;

      fork
        if (kind == CAPTURE) begin
          #(CLOCK_SAMPLE_AT) read_clocks();
        end
        begin
          #(SCAN_IN_AT) scan_in = bits;
        end
        for (int i = 0; i < changes; i++) begin
          #(change_offsets[i] - (i > 0 ? change_offsets[i - 1] : 0.0));
          scan_en = !scan_en;
          note_change($realtime - frame_edge);
        end
        begin
          #(STROBE_AT);
          check_pulses(kind, frame_edge);
          case (kind)
            SHIFT: begin
              shift_frames++;
              shifts_total++;
              shift_model(bits);
              check_outputs(1'b1);
              if (shifting && shift_frames == MAX_LENGTH) begin
                loads++;
                check_cells($sformatf("load %0d", loads));
                if (capture_frames == captures)
                  done = 1'b1;
                else
                  shifting = 1'b0;
              end
            end
            CAPTURE: begin
              capture_frames++;
              check_capture();
              check_outputs(1'b1);
              shifting = 1'b1;
              shift_frames = 0;
            end
            default: begin
              blank_frames++;
              check_outputs(1'b0);
            end
          endcase
        end
        if (next_kind == CAPTURE) begin
          #(DATA_SAMPLE_AT) read_data();
        end
      join
    end

    $display("scan_shift: chains %0d, length %0d to %0d scan cells, %0d cells in all", CHAINS, MIN_LENGTH, MAX_LENGTH,
             TOTAL_CELLS);
    $display("scan_shift: frames %0d (%0d shift, %0d capture, %0d blank), seed %0d", frame, shifts_total,
             capture_frames, blank_frames, first_seed);
    if (random_enable) begin
      $display("scan_shift: scan_en changed %0d times in %0d frames, %.2f to %.2f ns into the frame", enable_changes,
               changed_frames, earliest_change, latest_change);
      $display("scan_shift: scan_en changes in test_clk cycles 0 to 4 of the frame: %0d %0d %0d %0d %0d",
               changes_by_cycle[0], changes_by_cycle[1], changes_by_cycle[2], changes_by_cycle[3], changes_by_cycle[4]);
      $display("scan_shift: shift runs paused %0d times by one low sample of scan_en", pauses);
    end else
      $display("scan_shift: scan_en changed %0d times, at%s ns into the frame", enable_changes, enable_offsets);
    $display("scan_shift: cells checked after %0d loads %0d, wrong %0d", loads, peek_checks, peek_errors);
    $display("scan_shift: capture checked %0d cells (%0d clocked, %0d held), wrong %0d, unknown %0d", capture_checks,
             captured_cells, held_cells, capture_errors, unknown_captures);
    $display("scan_shift: scan_out bits checked %0d, of them captured bits %0d of %0d, mismatches %0d", out_checks,
             unloaded_bits, captures * TOTAL_CELLS, out_errors);
    $display("scan_shift: frames with wrong group pulses %0d", pulse_errors);
    $display("scan_shift: simulated %.1f us", $realtime / 1000.0);
    if (reported > REPORTED)
      $display("scan_shift: %0d more errors not shown", reported - REPORTED);
    errors_by_chain = "";
    for (int c = 0; c < CHAINS; c++)
      if (chain_errors[c] > 0)
        errors_by_chain = {errors_by_chain, $sformatf(" %0d (%0d)", c, chain_errors[c])};
    if (errors_by_chain != "")
      $display("scan_shift: errors by chain:%s", errors_by_chain);
    if (peek_errors + capture_errors + out_errors + pulse_errors > 0)
      $display("SCAN_SHIFT FAIL %0d wrong cells after load, %0d wrong captures, %0d scan_out mismatches, %0d pulse errors",
               peek_errors, capture_errors, out_errors, pulse_errors);
    else if (unknown_captures > 0)
      $display("SCAN_SHIFT FAIL %0d cells captured an unknown value", unknown_captures);
    else if (unloaded_bits != captures * TOTAL_CELLS || loads != captures + 1)
      $display("SCAN_SHIFT FAIL %0d of %0d captured bits seen at scan_out, %0d loads", unloaded_bits, captures * TOTAL_CELLS,
               loads);
    else if (random_enable && (pauses == 0 || enable_changes <= 2 * captures + 2 * pauses))
      $display("SCAN_SHIFT FAIL scan_en made no change beyond the plan (%0d changes, %0d pauses)", enable_changes, pauses);
    else if (random_enable)
      $display("SCAN_SHIFT PASS %0d chains, %0d frames, %0d scan_out bits and %0d cells checked, %0d changes of scan_en",
               CHAINS, frame, out_checks, peek_checks + capture_checks, enable_changes);
    else
      $display("SCAN_SHIFT PASS %0d chains, %0d frames, %0d scan_out bits and %0d cells checked", CHAINS, frame, out_checks,
               peek_checks + capture_checks);
    $finish;
  end

  // stops a run whose protocol never ends
  initial begin : watchdog
    int frames_allowed;
    #1;
    frames_allowed = (captures + 1) * (MAX_LENGTH + 10) + 20 + 2 * pauses_allowed;
    #(frames_allowed * 5 * TEST_PERIOD);
    $display("SCAN_SHIFT FAIL no end after %0d frames (frame %0d reached)", frames_allowed, frame);
    $finish;
  end

endmodule
