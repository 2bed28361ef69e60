`timescale 1ns / 1ps

module reset_xsim_tb;

  import prf_pkg::*;

  localparam real PERIOD = 1.25;
  localparam real TEST_PERIOD = 1.6;
  localparam int RESET_CYCLES = 8;
  // the reset reaches the logic three cycles after it falls
  localparam int RESET_ACTED = 3;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DRAIN_CYCLES = 100;
  localparam int CONTROL_OUTPUTS = 23;
  localparam int COMMANDS = 13;

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire scan_frame;

  logic [7:0] rd_req_valid = '0;
  logic [6:0] rd_req_addr [8];
  wire [7:0] rd_req_ready;
  wire [7:0] rd_rsp_valid;
  wire [63:0] rd_rsp_data [8];
  logic [7:0] rd_rsp_ready = '0;

  logic [3:0] wr_valid = '0;
  logic [6:0] wr_addr [4];
  logic [63:0] wr_data [4];
  wire [3:0] wr_ready;

  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  wire cmd_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  logic rsp_ready = 1'b0;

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

  // clocks
  // test_clk starts off the core clock's edges, since the two are asynchronous
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // commands, one at a time
  function automatic logic [31:0] command(int number);
    case (number)
      0: return {OP_NOP, 28'd0};
      1: return {OP_STATUS, 20'd0, 8'd1};
      2: return {OP_CONFIG, 20'd0, 8'd1};
      3: return {OP_CHECKPOINT, 3'd0, 1'b0, 24'd0};
      4: return {OP_ABORT, 3'd0, 1'b0, 24'd0};
      5: return {OP_CHECKPOINT, 3'd0, 1'b1, 24'd0};
      6: return {OP_RESTORE, 3'd0, 1'b0, 4'd0, 4'd0, 16'd0};
      7: return {OP_RELEASE, 3'd0, 1'b1, 16'd0, 8'hff};
      8: return {OP_SWAP_OUT, 3'd0, 1'b0, 4'd0, 4'd3, 16'd0};
      9: return {OP_SWAP_IN, 3'd0, 1'b0, 4'd0, 4'd3, 16'd0};
      10: return {4'hb, 28'd0};
      11: return {OP_STATUS, 20'd0, 8'd3};
      default: return {OP_CONFIG, 28'd0};
    endcase
  endfunction

  // control outputs
  wire [CONTROL_OUTPUTS-1:0] control = {rd_req_ready, rd_rsp_valid, wr_ready, cmd_ready, rsp_valid, scan_frame};

  function automatic string control_name(int index);
    if (index >= 15) return $sformatf("rd%0d_req_ready", index - 15);
    if (index >= 7) return $sformatf("rd%0d_rsp_valid", index - 7);
    if (index >= 3) return $sformatf("wr%0d_ready", index - 3);
    if (index == 2) return "cmd_ready";
    if (index == 1) return "rsp_valid";
    return "scan_frame";
  endfunction

  int cycle = 0;
  int test_cycle = 0;
  int samples = 0;
  int unknown_samples = 0;
  int first_unknown [CONTROL_OUTPUTS];
  logic first_value [CONTROL_OUTPUTS];
  logic traffic = 1'b0;
  logic drain = 1'b0;
  int seed = 7;

  logic [7:0] rd_fire = '0;
  logic [7:0] rsp_fire = '0;
  logic [3:0] wr_fire = '0;
  logic cmd_fire = 1'b0;
  logic response_fire = 1'b0;
  int reads = 0;
  int read_responses = 0;
  int writes = 0;
  int commands = 0;
  int responses = 0;
  int next_command = 0;

  initial begin
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      first_unknown[index] = -1;
    end
    for (int port = 0; port < 8; port++) begin
      rd_req_addr[port] = 7'(port);
    end
    for (int port = 0; port < 4; port++) begin
      wr_addr[port] = 7'(port);
      wr_data[port] = '0;
    end
  end

  // handshakes, seen at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rd_fire <= rd_req_valid & rd_req_ready;
    rsp_fire <= rd_rsp_valid & rd_rsp_ready;
    wr_fire <= wr_valid & wr_ready;
    cmd_fire <= cmd_valid & cmd_ready;
    response_fire <= rsp_valid & rsp_ready;
  end

  always @(posedge test_clk) begin
    test_cycle <= test_cycle + 1;
  end

  // resets at their minimum lengths
  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) rst_n <= 1'b1;
  end

  always @(negedge test_clk) begin
    if (test_cycle == RESET_CYCLES) test_rst_n <= 1'b1;
  end

  // stimulus, driven at the falling edge
  // Ready inputs stay low through reset and idle, so that a valid register
  // without a reset keeps its X rather than being cleared by a handshake.
  always @(negedge clk) begin
    if (cycle > 0) begin
      reads <= reads + $countones(rd_fire);
      read_responses <= read_responses + $countones(rsp_fire);
      writes <= writes + $countones(wr_fire);
      commands <= commands + int'(cmd_fire);
      responses <= responses + int'(response_fire);
    end

    for (int port = 0; port < 8; port++) begin
      if (!rd_req_valid[port] || rd_fire[port]) begin
        rd_req_valid[port] <= traffic && ($random(seed) & 1);
        rd_req_addr[port] <= 7'($random(seed));
      end
      rd_rsp_ready[port] <= drain || (traffic && ($random(seed) & 3) != 0);
    end

    for (int port = 0; port < 4; port++) begin
      if (!wr_valid[port] || wr_fire[port]) begin
        wr_valid[port] <= traffic && ($random(seed) & 1);
        wr_addr[port] <= 7'($random(seed));
        wr_data[port] <= {32'($random(seed)), 32'($random(seed))};
      end
    end

    if (cmd_fire) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid && traffic && next_command < COMMANDS) begin
      cmd_valid <= 1'b1;
      cmd_data <= command(next_command);
      next_command <= next_command + 1;
    end
    rsp_ready <= drain || (traffic && ($random(seed) & 3) != 0);
  end

  // four-state check, at the falling edges
  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples++;
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown_samples++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          first_value[index] = control[index];
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= RESET_ACTED) sample(1, CONTROL_OUTPUTS - 1);
  end

  always @(negedge test_clk) begin
    if (test_cycle >= RESET_ACTED) sample(0, 0);
  end

  // phases
  initial begin
    wait (cycle == RESET_CYCLES + IDLE_CYCLES);
    traffic = 1'b1;
    wait (cycle == RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES);
    traffic = 1'b0;
    drain = 1'b1;
    wait (cycle == RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES);
    @(negedge clk);
    report();
    $finish;
  end

  task automatic report();
    int unknown_outputs = 0;
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) begin
        unknown_outputs++;
        $display("reset_xsim: %s is %b in cycle %0d", control_name(index), first_value[index], first_unknown[index] + 1);
      end
    end
    $display("reset_xsim: traffic: %0d reads, %0d read responses, %0d writes, %0d commands, %0d responses",
             reads, read_responses, writes, commands, responses);
    $display("reset_xsim: %0d outputs, %0d cycles, %0d samples, %0d unknown", CONTROL_OUTPUTS, cycle, samples,
             unknown_samples);
    if (unknown_outputs > 0) begin
      $display("RESET_XSIM FAIL %0d of %0d control outputs unknown after reset", unknown_outputs, CONTROL_OUTPUTS);
    end else if (reads == 0 || read_responses == 0 || writes == 0 || commands == 0 || responses == 0) begin
      $display("RESET_XSIM FAIL no traffic was taken, so the run shows nothing");
    end else begin
      $display("RESET_XSIM PASS %0d control outputs known in every sample", CONTROL_OUTPUTS);
    end
  endtask

endmodule
