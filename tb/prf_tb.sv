module prf_tb;

  import prf_pkg::*;
  import prf_model_pkg::*;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_PATTERN = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_PEAK = 3;

  localparam int COMMANDS_NONE = 0;
  localparam int COMMANDS_PEAK = 1;
  localparam int COMMANDS_RANDOM = 2;

  localparam int ERROR_LIMIT = 20;
  localparam int WRITE_MEMORY = 32;
  localparam int CHECKPOINT_INTERVAL = 16;
  localparam int RECENT_CYCLES = 4;

  // run settings
  real period_ns;
  real test_period_ns;
  string test_name;
  int unsigned seed;
  int unsigned cycle_limit;

  // clock generators, each held low while its run bit is clear
  bit clk_run;
  bit test_clk_run;
  // test_clk keeps its level while this is set
  bit test_clk_hold;

  // pins
  logic clk;
  logic rst_n;
  logic test_clk;
  logic test_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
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

  prf_model model;

  // scoreboard entries
  typedef struct packed {
    logic [6:0] address;
    logic check;
    logic [2:0] count;
    logic [5:0][63:0] candidates;
    logic [31:0] accepted;
    logic [31:0] presented;
    logic shown;
  } read_entry_t;

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] expected;
    logic [31:0] accepted;
    logic [31:0] presented;
    logic shown;
  } command_entry_t;

  typedef struct packed {
    logic [31:0] accepted;
    logic [6:0] address;
  } write_record_t;

  typedef struct packed {
    logic [2:0] port;
    logic [6:0] address;
    logic [31:0] accepted;
    logic [31:0] presented;
  } read_record_t;

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] accepted;
    logic [31:0] presented;
  } command_record_t;

  // stimulus
  logic [6:0] read_queue [8][$];
  logic [70:0] write_queue [4][$];
  logic [31:0] command_queue [$];

  // expected responses
  read_entry_t read_expect [8][$];
  command_entry_t command_expect [$];
  write_record_t recent_writes [$];
  read_record_t read_log [$];
  command_record_t command_log [$];

  // traffic settings
  int traffic;
  int command_source;
  int command_percent;
  int read_percent [8];
  int write_percent [4];
  int read_bank [8];
  int write_bank [4];
  int traffic_thread;
  int entry_low;
  int entry_high;
  int avoid_arch_thread;
  int hot_percent;
  int rd_ready_percent [8];
  int rsp_ready_percent;
  bit pattern_reads;
  int unsigned pattern_step;
  int unsigned checkpoint_accept_cycle;
  bit peak_restores;
  logic [6:0] hot_registers [8];

  // cycle state
  int unsigned cycle;
  int errors;
  bit checking;
  bit measuring;
  bit in_reset;
  bit power_up_reset;
  int unsigned reset_start;
  int unsigned release_cycle;
  bit release_watch;
  logic [12:0] ready_seen;
  logic [63:0] rng;

  // sampled outputs
  logic [7:0] rd_req_ready_s;
  logic [7:0] rd_rsp_valid_s;
  logic [63:0] rd_rsp_data_s [8];
  logic [3:0] wr_ready_s;
  logic cmd_ready_s;
  logic rsp_valid_s;
  logic [31:0] rsp_data_s;

  // held responses
  logic [7:0] read_held;
  logic [63:0] read_held_data [8];
  logic command_held;
  logic [31:0] command_held_data;

  // write hold during foreground restore, swap-out and swap-in
  bit hold_active;
  int unsigned hold_from;
  int unsigned hold_writes [$];

  // measurements
  int unsigned reads_accepted;
  int unsigned writes_accepted;
  int unsigned read_waits;
  int unsigned write_waits;
  int unsigned commands_accepted;
  int unsigned checkpoints_accepted;
  int unsigned checkpoint_first;
  int unsigned checkpoint_gap_max;
  int unsigned restores_accepted;
  int unsigned checked_reads;
  int unsigned unchecked_reads;
  int unsigned latency_max;
  int unsigned latency_min;
  int unsigned ready_low_run [8];
  int unsigned ready_low_max;
  int unsigned last_latency [8];
  int unsigned last_presented [8];
  int unsigned read_accept_cycle [8];
  int unsigned write_accept_cycle [4];
  int unsigned write_grant_cycle [4];
  bit write_grant_watch [4];
  logic [6:0] write_accept_address [4];
  int unsigned command_accept_cycle;
  int unsigned command_presented_cycle;
  int unsigned responses_taken;
  logic [31:0] last_response;

  // random numbers
  function automatic logic [63:0] random64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [6:0] make_address(int thread, int entry, int bank);
    logic [6:0] address;
    address[6] = thread[0];
    address[5:2] = entry[3:0];
    address[1:0] = bank[1:0];
    return address;
  endfunction

  // errors
  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void expect_word(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
  endfunction

  // command words, unused fields random
  function automatic logic [31:0] command_for(logic [3:0] opcode, int thread, int index, int argument);
    logic [31:0] word = random64()[31:0];
    word[31:28] = opcode;
    case (opcode)
      OP_CHECKPOINT, OP_ABORT: word[24] = thread[0];
      OP_RESTORE: begin
        word[24] = thread[0];
        word[18:16] = index[2:0];
      end
      OP_RELEASE: begin
        word[24] = thread[0];
        word[7:0] = argument[7:0];
      end
      OP_SWAP_OUT, OP_SWAP_IN: begin
        word[24] = thread[0];
        word[19:16] = index[3:0];
      end
      OP_CONFIG: word[0] = argument[0];
      OP_STATUS: word[7:0] = argument[7:0];
      default: ;
    endcase
    return word;
  endfunction

  // macros that +ram_fault makes faulty, as BIST fail bits
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0)
      return 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return 0;
    return 1;
  endfunction

  function automatic int fault_macro(string path);
    int bank = -1;
    int thread = -1;
    for (int m = 0; m < 2; m++)
      if (contains(path, $sformatf("u_ctx_ram%0d", m)))
        return 8 + m;
    for (int b = 0; b < 4; b++)
      if (contains(path, $sformatf("u_bank%0d", b)))
        bank = b;
    for (int t = 0; t < 2; t++)
      if (contains(path, $sformatf("u_ckpt_ram%0d", t)))
        thread = t;
    return bank < 0 || thread < 0 ? -1 : 2 * bank + thread;
  endfunction

  function automatic logic [9:0] fault_mask();
    string spec;
    string field [4];
    int count = 0;
    int macro;
    logic [9:0] mask = '0;
    if (!$value$plusargs("ram_fault=%s", spec))
      return mask;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec[i] == ",") begin
        macro = fault_macro(field[0]);
        if (count != 3 || macro < 0 || !is_number(field[1]) || !is_number(field[2]) || !is_number(field[3]) ||
            field[1].atoi() > 63 || field[2].atoi() >= (macro >= 8 ? 256 : 64) || field[3].atoi() > 1)
          fail($sformatf("+ram_fault entry %s:%s:%s:%s names no macro, address, bit and value", field[0], field[1],
                         field[2], field[3]));
        else if (mask[macro])
          fail($sformatf("+ram_fault names macro %0d twice", macro));
        else
          mask[macro] = 1'b1;
        count = 0;
        for (int f = 0; f < 4; f++)
          field[f] = "";
      end else if (spec[i] == ":") begin
        if (count < 3)
          count++;
      end else
        field[count] = {field[count], spec.substr(i, i)};
    end
    return mask;
  endfunction

  function automatic void clear_stats();
    reads_accepted = 0;
    writes_accepted = 0;
    read_waits = 0;
    write_waits = 0;
    commands_accepted = 0;
    checkpoints_accepted = 0;
    checkpoint_first = 0;
    checkpoint_gap_max = 0;
    restores_accepted = 0;
    latency_max = 0;
    latency_min = '1;
    ready_low_max = 0;
    for (int p = 0; p < 8; p++)
      ready_low_run[p] = 0;
  endfunction

  function automatic void traffic_defaults();
    traffic = TRAFFIC_NONE;
    command_source = COMMANDS_NONE;
    command_percent = 0;
    for (int p = 0; p < 8; p++) begin
      read_percent[p] = 0;
      read_bank[p] = -1;
      rd_ready_percent[p] = 100;
    end
    for (int p = 0; p < 4; p++) begin
      write_percent[p] = 0;
      write_bank[p] = -1;
    end
    traffic_thread = -1;
    entry_low = 0;
    entry_high = 15;
    avoid_arch_thread = -1;
    hot_percent = 0;
    rsp_ready_percent = 100;
    pattern_reads = 0;
  endfunction

  function automatic void init_bench();
    cycle = 0;
    errors = 0;
    checking = 0;
    measuring = 0;
    in_reset = 0;
    power_up_reset = 1;
    reset_start = 0;
    release_cycle = 0;
    release_watch = 0;
    ready_seen = '0;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (rng == 0)
      rng = 64'd1;
    pattern_step = 0;
    checkpoint_accept_cycle = 0;
    peak_restores = 0;
    hold_active = 0;
    hold_from = 0;
    read_held = '0;
    command_held = 0;
    command_held_data = '0;
    commands_accepted = 0;
    checked_reads = 0;
    unchecked_reads = 0;
    command_accept_cycle = 0;
    command_presented_cycle = 0;
    responses_taken = 0;
    last_response = '0;
    for (int p = 0; p < 8; p++) begin
      read_held_data[p] = '0;
      last_latency[p] = 0;
      last_presented[p] = 0;
      read_accept_cycle[p] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      write_accept_cycle[p] = 0;
      write_grant_cycle[p] = 0;
      write_grant_watch[p] = 0;
      write_accept_address[p] = '0;
    end
    hot_registers[0] = 7'h00;
    hot_registers[1] = 7'h05;
    hot_registers[2] = 7'h2a;
    hot_registers[3] = 7'h1f;
    hot_registers[4] = 7'h40;
    hot_registers[5] = 7'h65;
    hot_registers[6] = 7'h4a;
    hot_registers[7] = 7'h7f;
    clear_stats();
    traffic_defaults();

    rst_n = 0;
    test_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rd_req_valid = '0;
    rd_rsp_ready = '1;
    wr_valid = '0;
    for (int p = 0; p < 8; p++)
      rd_req_addr[p] = '0;
    for (int p = 0; p < 4; p++) begin
      wr_addr[p] = '0;
      wr_data[p] = '0;
    end
    cmd_valid = 0;
    cmd_data = '0;
    rsp_ready = 1;
    model = new();
  endfunction

  // traffic generation
  function automatic logic [6:0] random_address(int bank, bit for_write);
    int thread;
    int entry;
    logic [6:0] address;
    if (hot_percent > 0 && below(100) < hot_percent) begin
      address = hot_registers[below(8)];
      if (bank >= 0)
        address[1:0] = bank[1:0];
    end else begin
      thread = traffic_thread < 0 ? below(2) : traffic_thread;
      entry = entry_low + below(entry_high - entry_low + 1);
      address = make_address(thread, entry, bank < 0 ? below(4) : bank);
    end
    if (for_write && avoid_arch_thread >= 0 && address[6] == avoid_arch_thread[0] && !address[5])
      address[5] = 1'b1;
    return address;
  endfunction

  function automatic logic [31:0] random_command();
    int pick = below(100);
    int thread = below(2);
    int index;
    if (pick < 18)
      return command_for(OP_CHECKPOINT, thread, 0, 0);
    if (pick < 30)
      return command_for(OP_ABORT, thread, 0, 0);
    if (pick < 45) begin
      index = below(8);
      for (int s = 0; s < 8 && below(4) != 0; s++)
        if (model.slot_valid[thread][(index + s) % 8]) begin
          index = (index + s) % 8;
          break;
        end
      return command_for(OP_RESTORE, thread, index, 0);
    end
    if (pick < 50)
      return command_for(OP_RELEASE, thread, 0, 1 << below(8));
    if (pick < 58)
      return command_for(OP_SWAP_OUT, thread, below(16), 0);
    if (pick < 66) begin
      index = below(16);
      for (int c = 0; c < 16 && below(5) != 0; c++)
        if (model.parked[(index + c) % 16]) begin
          index = (index + c) % 16;
          break;
        end
      return command_for(OP_SWAP_IN, thread, index, 0);
    end
    if (pick < 71)
      return command_for(OP_CONFIG, 0, 0, below(2));
    if (pick < 72)
      return command_for(OP_BIST_START, 0, 0, 0);
    if (pick < 88)
      return command_for(OP_STATUS, 0, 0, below(10) == 0 ? (below(63) + 1) << 2 : below(4));
    if (pick < 94)
      return command_for(OP_NOP, 0, 0, 0);
    return command_for(4'(10 + below(6)), 0, 0, 0);
  endfunction

  function automatic logic [31:0] peak_command();
    int thread = below(2);
    int slot = below(8);
    if (!peak_restores || cycle >= checkpoint_accept_cycle + CHECKPOINT_INTERVAL || !model.any_slot_valid())
      return command_for(OP_CHECKPOINT, thread, 0, 0);
    for (int i = 0; i < 16; i++) begin
      if (model.slot_valid[thread][slot])
        break;
      thread = 1 - thread;
      if (thread == 0)
        slot = (slot + 1) % 8;
    end
    return command_for(OP_RESTORE, thread, slot, 0);
  endfunction

  // peak traffic
  // A peak read avoids registers with a write in flight, and a peak write registers with a read in
  // flight, so that no request waits on the scoreboard and the ports stay in step.
  function automatic bit in_flight(logic [6:0] address, bit for_write);
    if (for_write) begin
      for (int p = 0; p < 8; p++) begin
        if (read_queue[p].size() != 0 && read_queue[p][0] == address)
          return 1;
        foreach (read_expect[p][i])
          if (read_expect[p][i].address == address && read_expect[p][i].accepted + RECENT_CYCLES > cycle)
            return 1;
      end
    end else begin
      for (int p = 0; p < 4; p++)
        if ((write_queue[p].size() != 0 && write_queue[p][0][70:64] == address) ||
            (write_grant_watch[p] && write_accept_address[p] == address))
          return 1;
      foreach (recent_writes[i])
        if (recent_writes[i].address == address && recent_writes[i].accepted + RECENT_CYCLES > cycle)
          return 1;
    end
    return 0;
  endfunction

  function automatic logic [6:0] peak_address(int bank, bit for_write);
    logic [6:0] address;
    for (int attempt = 0; attempt < 8; attempt++) begin
      address = make_address(below(2), below(16), bank);
      if (!in_flight(address, for_write))
        break;
    end
    return address;
  endfunction

  function automatic int open_bank(ref int room [4]);
    int first = below(4);
    int bank;
    for (int b = 0; b < 4; b++) begin
      bank = (first + b) % 4;
      if (room[bank] > 0) begin
        room[bank]--;
        return bank;
      end
    end
    return first;
  endfunction

  // two reads and one write for every bank in every cycle, counting the requests still waiting
  function automatic void peak_traffic();
    int read_room [4];
    int write_room [4];
    for (int b = 0; b < 4; b++) begin
      read_room[b] = 2;
      write_room[b] = 1;
    end
    for (int p = 0; p < 8; p++)
      if (read_queue[p].size() != 0)
        read_room[read_queue[p][0][1:0]]--;
    for (int p = 0; p < 4; p++)
      if (write_queue[p].size() != 0)
        write_room[write_queue[p][0][65:64]]--;

    for (int p = 0; p < 4; p++)
      if (write_queue[p].size() == 0)
        write_queue[p].push_back({peak_address(open_bank(write_room), 1), random64()});
    for (int p = 0; p < 8; p++)
      if (read_queue[p].size() == 0)
        read_queue[p].push_back(peak_address(open_bank(read_room), 0));
  endfunction

  function automatic void generate_traffic();
    int bank;
    int entry;
    if (traffic == TRAFFIC_PATTERN) begin
      // every cycle each bank takes two reads and one write, and reads trail writes by 8 and 16 cycles
      for (int p = 0; p < 4; p++)
        if (write_queue[p].size() == 0) begin
          bank = (p + pattern_step) % 4;
          entry = pattern_step % 32;
          write_queue[p].push_back({make_address(entry / 16, entry % 16, bank), random64()});
        end
      if (pattern_reads)
        for (int p = 0; p < 8; p++)
          if (read_queue[p].size() == 0) begin
            bank = (p + pattern_step) % 4;
            entry = (pattern_step + (p < 4 ? 16 : 8)) % 32;
            read_queue[p].push_back(make_address(entry / 16, entry % 16, bank));
          end
      pattern_step++;
    end else if (traffic == TRAFFIC_RANDOM) begin
      for (int p = 0; p < 8; p++)
        if (read_queue[p].size() == 0 && below(100) < read_percent[p])
          read_queue[p].push_back(random_address(read_bank[p], 0));
      for (int p = 0; p < 4; p++)
        if (write_queue[p].size() == 0 && below(100) < write_percent[p])
          write_queue[p].push_back({random_address(write_bank[p], 1), random64()});
    end else if (traffic == TRAFFIC_PEAK)
      peak_traffic();

    if (command_queue.size() == 0) begin
      if (command_source == COMMANDS_PEAK && command_expect.size() == 0 &&
          (peak_restores || cycle >= checkpoint_accept_cycle + CHECKPOINT_INTERVAL))
        command_queue.push_back(peak_command());
      else if (command_source == COMMANDS_RANDOM && below(100) < command_percent)
        command_queue.push_back(random_command());
    end
  endfunction

  // pins, driven after the edge
  function automatic void drive();
    for (int p = 0; p < 8; p++) begin
      if (read_queue[p].size() != 0) begin
        rd_req_valid[p] = 1;
        rd_req_addr[p] = read_queue[p][0];
      end else begin
        rd_req_valid[p] = 0;
        rd_req_addr[p] = random64()[6:0];
      end
      rd_rsp_ready[p] = below(100) < rd_ready_percent[p];
    end
    for (int p = 0; p < 4; p++) begin
      if (write_queue[p].size() != 0) begin
        wr_valid[p] = 1;
        {wr_addr[p], wr_data[p]} = write_queue[p][0];
      end else begin
        wr_valid[p] = 0;
        {wr_addr[p], wr_data[p]} = {random64()[6:0], random64()};
      end
    end
    if (command_queue.size() != 0) begin
      cmd_valid = 1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 0;
      cmd_data = random64()[31:0];
    end
    rsp_ready = below(100) < rsp_ready_percent;
  endfunction

  // pins, sampled before the edge
  function automatic void sample();
    rd_req_ready_s = rd_req_ready;
    rd_rsp_valid_s = rd_rsp_valid;
    for (int p = 0; p < 8; p++)
      rd_rsp_data_s[p] = rd_rsp_data[p];
    wr_ready_s = wr_ready;
    cmd_ready_s = cmd_ready;
    rsp_valid_s = rsp_valid;
    rsp_data_s = rsp_data;
  endfunction

  function automatic logic [12:0] readies();
    return {cmd_ready_s, wr_ready_s, rd_req_ready_s};
  endfunction

  function automatic void drop_in_flight();
    // writes close to the reset may or may not have landed
    foreach (recent_writes[i])
      model.forget(recent_writes[i].address);
    recent_writes.delete();
    model.reset();
    for (int p = 0; p < 8; p++)
      read_expect[p].delete();
    command_expect.delete();
    read_held = '0;
    command_held = 0;
    hold_active = 0;
    for (int p = 0; p < 4; p++)
      write_grant_watch[p] = 0;
  endfunction

  function automatic void reset_cycle();
    if (!in_reset) begin
      in_reset = 1;
      reset_start = cycle;
      drop_in_flight();
    end
    release_watch = 0;

    // a write taken during reset may still land
    for (int p = 0; p < 4; p++)
      if (wr_valid[p] && wr_ready_s[p])
        model.forget(wr_addr[p]);

    // the reset reaches the logic three cycles after rst_n falls
    if (cycle >= reset_start + 3) begin
      checking = 1;
      if (readies() != 0)
        fail($sformatf("ready high while rst_n is low: cmd %b wr %b rd %b", cmd_ready_s, wr_ready_s, rd_req_ready_s));
      if (rd_rsp_valid_s != 0 || rsp_valid_s)
        fail($sformatf("valid high while rst_n is low: rsp %b rd %b", rsp_valid_s, rd_rsp_valid_s));
    end
  endfunction

  function automatic void add_candidate(int port, int position, logic [63:0] value);
    read_entry_t entry = read_expect[port][position];
    if (!entry.check)
      return;
    for (int i = 0; i < 6; i++)
      if (i < entry.count && entry.candidates[i] == value)
        return;
    if (entry.count == 6)
      entry.check = 0;
    else begin
      entry.candidates[entry.count] = value;
      entry.count++;
    end
    read_expect[port][position] = entry;
  endfunction

  function automatic void compare_read(int port, read_entry_t entry, logic [63:0] data);
    bit matched = 0;
    string text;
    if (!entry.check) begin
      unchecked_reads++;
      return;
    end
    checked_reads++;
    for (int i = 0; i < 6; i++)
      if (i < entry.count && entry.candidates[i] === data)
        matched = 1;
    if (!matched) begin
      text = $sformatf("rd%0d read of %02h accepted in cycle %0d returned %016h, expected %016h", port, entry.address,
                       entry.accepted, data, entry.candidates[0]);
      for (int i = 1; i < 6; i++)
        if (i < entry.count)
          text = {text, $sformatf(" or %016h", entry.candidates[i])};
      fail(text);
    end
  endfunction

  function automatic void commit();
    int queued [8];
    bit read_now [8];
    bit command_now = 0;
    bit close_window = 0;
    logic [31:0] expected;
    logic [3:0] opcode;
    read_entry_t entry;
    command_entry_t command_entry;
    logic [63:0] value;
    bit known;
    logic [6:0] address;

    if (!rst_n) begin
      reset_cycle();
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      power_up_reset = 0;
      release_cycle = cycle;
      release_watch = 1;
      ready_seen = '0;
    end
    if (!checking)
      return;

    // every ready rises within four cycles of the reset's release
    if (release_watch) begin
      ready_seen = ready_seen | readies();
      if (cycle >= release_cycle + 4) begin
        if (ready_seen != '1)
          fail($sformatf("ready not high within 4 cycles of rst_n rising: seen cmd %b wr %b rd %b", ready_seen[12],
                         ready_seen[11:8], ready_seen[7:0]));
        release_watch = 0;
      end
    end

    while (recent_writes.size() != 0 && recent_writes[0].accepted + WRITE_MEMORY < cycle)
      void'(recent_writes.pop_front());

    for (int p = 0; p < 4; p++)
      if (write_grant_watch[p] && wr_ready_s[p]) begin
        write_grant_cycle[p] = cycle;
        write_grant_watch[p] = 0;
      end

    // command response
    if (command_held && !(rsp_valid_s && rsp_data_s === command_held_data))
      fail($sformatf("held response changed: was %08h, now valid %b data %08h", command_held_data, rsp_valid_s, rsp_data_s));
    if (rsp_valid_s) begin
      if (command_expect.size() == 0)
        fail($sformatf("response %08h with no command outstanding", rsp_data_s));
      else begin
        command_entry = command_expect[0];
        if (!command_entry.shown) begin
          command_entry.shown = 1;
          command_entry.presented = cycle;
          command_presented_cycle = cycle;
          command_expect[0] = command_entry;
          command_log.push_back({command_entry.word, command_entry.accepted, cycle});
          if (model.window_open)
            close_window = 1;
          if (hold_active) begin
            foreach (hold_writes[i])
              if (hold_writes[i] + 2 <= cycle)
                fail($sformatf("write accepted in cycle %0d during the restore or swap of command %08h", hold_writes[i],
                               command_entry.word));
            hold_active = 0;
          end
        end
        if (rsp_ready) begin
          expect_word($sformatf("response to command %08h", command_entry.word), rsp_data_s, command_entry.expected);
          last_response = rsp_data_s;
          responses_taken++;
          void'(command_expect.pop_front());
        end
      end
    end
    command_held = rsp_valid_s && !rsp_ready;
    command_held_data = rsp_data_s;

    // read responses
    for (int p = 0; p < 8; p++) begin
      queued[p] = read_expect[p].size();
      read_now[p] = 0;
      if (read_held[p] && !(rd_rsp_valid_s[p] && rd_rsp_data_s[p] === read_held_data[p]))
        fail($sformatf("rd%0d held response changed: was %016h, now valid %b data %016h", p, read_held_data[p],
                       rd_rsp_valid_s[p], rd_rsp_data_s[p]));
      if (rd_rsp_valid_s[p]) begin
        if (read_expect[p].size() == 0)
          fail($sformatf("rd%0d response %016h with no read outstanding", p, rd_rsp_data_s[p]));
        else begin
          entry = read_expect[p][0];
          if (!entry.shown) begin
            entry.shown = 1;
            entry.presented = cycle;
            read_expect[p][0] = entry;
            last_latency[p] = cycle - entry.accepted;
            last_presented[p] = cycle;
            read_log.push_back({3'(p), entry.address, entry.accepted, cycle});
            if (last_latency[p] > latency_max)
              latency_max = last_latency[p];
            if (last_latency[p] < latency_min)
              latency_min = last_latency[p];
          end
          if (rd_rsp_ready[p]) begin
            compare_read(p, entry, rd_rsp_data_s[p]);
            void'(read_expect[p].pop_front());
          end
        end
      end
      read_held[p] = rd_rsp_valid_s[p] && !rd_rsp_ready[p];
      read_held_data[p] = rd_rsp_data_s[p];
    end

    // command acceptance, ahead of reads and writes of its cycle
    if (cmd_valid && cmd_ready_s) begin
      if (command_expect.size() != 0)
        fail($sformatf("command %08h accepted while the response to %08h is outstanding", cmd_data, command_expect[0].word));
      expected = model.command(cmd_data);
      command_expect.push_back({cmd_data, expected, cycle, 32'd0, 1'b0});
      void'(command_queue.pop_front());
      command_now = 1;
      command_accept_cycle = cycle;
      commands_accepted++;
      opcode = cmd_data[31:28];
      if (opcode == OP_CHECKPOINT) begin
        if (checkpoints_accepted == 0)
          checkpoint_first = cycle;
        else if (cycle - checkpoint_accept_cycle > checkpoint_gap_max)
          checkpoint_gap_max = cycle - checkpoint_accept_cycle;
        checkpoint_accept_cycle = cycle;
        checkpoints_accepted++;
      end
      if (opcode == OP_RESTORE)
        restores_accepted++;

      // a read still in flight may see the restored value
      if (model.window_open)
        for (int p = 0; p < 8; p++)
          for (int i = 0; i < read_expect[p].size(); i++) begin
            address = read_expect[p][i].address;
            if (model.in_window[address]) begin
              if (model.active_known[address])
                add_candidate(p, i, model.active[address]);
              else begin
                entry = read_expect[p][i];
                entry.check = 0;
                read_expect[p][i] = entry;
              end
            end
          end

      if ((opcode == OP_RESTORE && model.window_open && model.foreground) || opcode == OP_SWAP_OUT ||
          (opcode == OP_SWAP_IN && model.window_open)) begin
        hold_active = 1;
        hold_from = cycle + 1;
        hold_writes.delete();
      end
    end

    // read acceptance
    for (int p = 0; p < 8; p++)
      if (rd_req_valid[p] && rd_req_ready_s[p]) begin
        if (queued[p] >= 5)
          fail($sformatf("rd%0d accepted a read with %0d outstanding", p, queued[p]));
        model.read(rd_req_addr[p], value, known);
        entry = '0;
        entry.address = rd_req_addr[p];
        entry.check = known;
        entry.count = 1;
        entry.candidates[0] = value;
        entry.accepted = cycle;
        read_expect[p].push_back(entry);
        void'(read_queue[p].pop_front());
        read_now[p] = 1;
        read_accept_cycle[p] = cycle;
        reads_accepted++;
      end

    // write acceptance, lower port first so the higher port lands last
    for (int p = 0; p < 4; p++)
      if (wr_valid[p] && wr_ready_s[p]) begin
        model.write(wr_addr[p], wr_data[p]);
        for (int q = 0; q < 8; q++)
          if (read_now[q] && read_expect[q][$].address == wr_addr[p])
            add_candidate(q, read_expect[q].size() - 1, wr_data[p]);
        if (command_now && cmd_data[31:28] == OP_SWAP_OUT && wr_addr[p][6] == cmd_data[24] && !wr_addr[p][5])
          model.forget_context_word(cmd_data[19:16], wr_addr[p][4:0]);
        if (hold_active && cycle >= hold_from)
          hold_writes.push_back(cycle);
        recent_writes.push_back({cycle, wr_addr[p]});
        void'(write_queue[p].pop_front());
        write_accept_cycle[p] = cycle;
        write_accept_address[p] = wr_addr[p];
        write_grant_watch[p] = 1;
        writes_accepted++;
      end

    if (close_window)
      model.close_window();

    // waits and ready-low runs
    for (int p = 0; p < 8; p++)
      if (rd_req_valid[p] && !rd_req_ready_s[p]) begin
        if (measuring)
          read_waits++;
        ready_low_run[p]++;
        if (ready_low_run[p] > ready_low_max)
          ready_low_max = ready_low_run[p];
      end else
        ready_low_run[p] = 0;
    for (int p = 0; p < 4; p++)
      if (measuring && wr_valid[p] && !wr_ready_s[p])
        write_waits++;
  endfunction

  // one clock cycle: the engine below drives, samples and checks, and a test resumes after each edge
  event cycle_done;
  bit engine_on;

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic engine();
    forever begin
      if (engine_on) begin
        generate_traffic();
        drive();
      end
      #(period_ns * 0.6);
      if (engine_on)
        sample();
      @(posedge clk);
      #(period_ns * 0.25);
      if (engine_on)
        commit();
      cycle++;
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      -> cycle_done;
      #(period_ns * 0.05);
    end
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  function automatic bit requests_pending();
    for (int p = 0; p < 8; p++)
      if (read_queue[p].size() != 0 || read_expect[p].size() != 0)
        return 1;
    for (int p = 0; p < 4; p++)
      if (write_queue[p].size() != 0)
        return 1;
    return command_queue.size() != 0 || command_expect.size() != 0;
  endfunction

  task automatic wait_idle(string what, int limit = 4000);
    int waited = 0;
    while (requests_pending()) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: requests still pending after %0d cycles", what, limit));
        finish_run();
      end
    end
    // let the last writes land
    ticks(4);
  endtask

  task automatic stop_traffic(string what);
    traffic = TRAFFIC_NONE;
    command_source = COMMANDS_NONE;
    for (int p = 0; p < 8; p++)
      rd_ready_percent[p] = 100;
    rsp_ready_percent = 100;
    wait_idle(what);
  endtask

  task automatic wait_accepted(int count, int limit = 3000);
    int unsigned target = commands_accepted + count;
    int waited = 0;
    while (commands_accepted < target) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("commands not accepted after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic run_command(logic [31:0] word, output logic [31:0] response, input int limit = 3000);
    int unsigned target = responses_taken + 1;
    int waited = 0;
    command_queue.push_back(word);
    while (responses_taken < target) begin
      tick();
      waited++;
      if (waited == limit) begin
        fail($sformatf("no response to command %08h after %0d cycles", word, limit));
        finish_run();
      end
    end
    response = last_response;
  endtask

  task automatic expect_status(logic [31:0] word, logic [3:0] status, string what);
    logic [31:0] response;
    run_command(word, response);
    if (response[31:28] != word[31:28] || response[27:24] != status)
      fail($sformatf("%s: command %08h answered %08h, expected status %0h", what, word, response, status));
  endtask

  task automatic status_read(int choice, output logic [23:0] data);
    logic [31:0] response;
    run_command(command_for(OP_STATUS, 0, 0, choice), response);
    data = response[23:0];
  endtask

  task automatic write_all(int thread = -1, bit arch_only = 0);
    for (int a = 0; a < 128; a++)
      if ((thread < 0 || a[6] == thread[0]) && (!arch_only || !a[5]))
        write_queue[a % 4].push_back({7'(a), random64()});
    wait_idle("write all");
  endtask

  task automatic read_all(int thread = -1);
    for (int a = 0; a < 128; a++)
      if (thread < 0 || a[6] == thread[0])
        read_queue[(a + a / 8) % 8].push_back(7'(a));
    wait_idle("read all");
  endtask

  task automatic reset_core(int length = 8);
    rst_n = 0;
    ticks(length);
    rst_n = 1;
  endtask

  task automatic pulse_test_reset(int length = 8);
    @(posedge test_clk);
    #(test_period_ns * 0.25);
    test_rst_n = 0;
    repeat (length)
      @(posedge test_clk);
    #(test_period_ns * 0.25);
    test_rst_n = 1;
  endtask

  task automatic start_run();
    fork
      pulse_test_reset(8);
    join_none
    rst_n = 0;
    ticks(8);
    rst_n = 1;
    ticks(6);
  endtask

  function automatic void print_rate(string name, int unsigned count, int unsigned cycles);
    $display("FIGURE %s %0.3f", name, real'(count) / real'(cycles));
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE checked_reads %0d", checked_reads);
    $display("FIGURE unchecked_reads %0d", unchecked_reads);
    if (checked_reads < 64)
      fail($sformatf("only %0d reads were checked against the model", checked_reads));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // workload: even spread, then the functional peak
  task automatic peak_phase(string name, bit foreground, bit restores, int length);
    logic [31:0] response;
    real start_ns;
    int unsigned start;
    real interval;
    run_command(command_for(OP_CONFIG, 0, 0, foreground), response);
    traffic = TRAFFIC_PEAK;
    clear_stats();
    start = cycle;
    start_ns = $realtime;
    checkpoint_accept_cycle = cycle - CHECKPOINT_INTERVAL;
    peak_restores = restores;
    command_source = COMMANDS_PEAK;
    ticks(length);
    interval = checkpoints_accepted > 1 ? real'(checkpoint_accept_cycle - checkpoint_first) / real'(checkpoints_accepted - 1) : 0.0;
    $display("FIGURE peak_%s_start_ns %0.1f", name, start_ns);
    $display("FIGURE peak_%s_end_ns %0.1f", name, $realtime);
    print_rate({"peak_", name, "_reads_per_cycle"}, reads_accepted, cycle - start);
    print_rate({"peak_", name, "_writes_per_cycle"}, writes_accepted, cycle - start);
    $display("FIGURE peak_%s_checkpoints %0d", name, checkpoints_accepted);
    $display("FIGURE peak_%s_restores %0d", name, restores_accepted);
    $display("FIGURE peak_%s_checkpoint_interval_cycles %0.1f", name, interval);
    $display("FIGURE peak_%s_checkpoint_interval_max_cycles %0d", name, checkpoint_gap_max);
    if (restores && (checkpoints_accepted == 0 || restores_accepted == 0))
      fail($sformatf("peak %s: %0d checkpoints and %0d restores", name, checkpoints_accepted, restores_accepted));
    if (!restores && (checkpoints_accepted < 2 || restores_accepted != 0 || checkpoint_gap_max > CHECKPOINT_INTERVAL))
      fail($sformatf("peak %s: %0d checkpoints up to %0d cycles apart and %0d restores, expected one every %0d cycles",
                     name, checkpoints_accepted, checkpoint_gap_max, restores_accepted, CHECKPOINT_INTERVAL));
    peak_restores = 0;
    stop_traffic({"peak ", name});
  endtask

  task automatic test_workload();
    traffic = TRAFFIC_PATTERN;
    pattern_reads = 0;
    pattern_step = 0;
    ticks(32);
    pattern_reads = 1;
    ticks(40);

    clear_stats();
    measuring = 1;
    ticks(1000);
    measuring = 0;
    print_rate("reads_per_cycle", reads_accepted, 1000);
    print_rate("writes_per_cycle", writes_accepted, 1000);
    if (read_waits != 0 || write_waits != 0)
      fail($sformatf("even spread: %0d read and %0d write requests waited", read_waits, write_waits));
    stop_traffic("even spread");

    peak_phase("background", 0, 1, 600);
    peak_phase("foreground", 1, 1, 600);
    peak_phase("checkpoint", 0, 0, 600);
    read_all();
  endtask

  // latency rows
  task automatic test_latency();
    logic [31:0] response;
    logic [6:0] target;
    int unsigned worst;
    int unsigned bound;
    int unsigned restore_worst = 0;
    int unsigned accepted;
    int unsigned fewest;
    int thread;
    logic [2:0] slot;

    write_all();

    // uncontended
    worst = 0;
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 4; b++) begin
        read_queue[p].push_back(make_address(below(2), below(16), b));
        wait_idle("uncontended read");
        if (last_latency[p] != 4)
          fail($sformatf("rd%0d uncontended read of bank %0d took %0d cycles, expected 4", p, b, last_latency[p]));
        if (last_latency[p] > worst)
          worst = last_latency[p];
      end
    $display("FIGURE read_latency_cycles %0d", worst);

    // eight ports on one bank, once
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 8; p++)
        read_queue[p].push_back(make_address(p % 2, p, b));
      wait_idle("eight ports on one bank");
      for (int p = 0; p < 8; p++) begin
        if (last_latency[p] > 7)
          fail($sformatf("rd%0d with eight ports on bank %0d took %0d cycles", p, b, last_latency[p]));
        if (last_latency[p] > worst)
          worst = last_latency[p];
      end
    end

    // eight ports on one bank, continuously
    fewest = '1;
    for (int b = 0; b < 4; b++) begin
      traffic = TRAFFIC_RANDOM;
      for (int p = 0; p < 8; p++) begin
        read_percent[p] = 100;
        read_bank[p] = b;
      end
      clear_stats();
      ticks(8);
      accepted = reads_accepted;
      ticks(120);
      accepted = reads_accepted - accepted;
      stop_traffic("eight ports streaming on one bank");
      if (latency_max > 7)
        fail($sformatf("eight ports streaming on bank %0d: a read took %0d cycles", b, latency_max));
      if (ready_low_max > 3)
        fail($sformatf("eight ports streaming on bank %0d: a port waited %0d cycles for a grant", b, ready_low_max + 1));
      if (latency_max > worst)
        worst = latency_max;
      if (accepted < fewest)
        fewest = accepted;
    end
    for (int p = 0; p < 8; p++) begin
      read_percent[p] = 0;
      read_bank[p] = -1;
    end
    $display("FIGURE read_latency_one_bank_cycles %0d", worst);
    print_rate("one_bank_reads_per_cycle", fewest, 120);

    // round-robin order after a lone read of port x
    // the other seven ports then take two grants a cycle from port x + 1 upward
    for (int b = 0; b < 4; b++)
      for (int x = 0; x < 8; x++) begin
        read_queue[x].push_back(make_address(below(2), below(16), b));
        tick();
        for (int k = 1; k < 8; k++)
          read_queue[(x + k) % 8].push_back(make_address(below(2), below(16), b));
        wait_idle("seven ports after a lone read");
        for (int k = 1; k < 8; k++)
          if (last_latency[(x + k) % 8] != 4 + (k - 1) / 2)
            fail($sformatf("bank %0d after a lone read on rd%0d: rd%0d took %0d cycles, round-robin order gives %0d", b, x,
                           (x + k) % 8, last_latency[(x + k) % 8], 4 + (k - 1) / 2));
      end

    // older write to the same register still waiting
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++)
        write_queue[p].push_back({make_address(p % 2, 4 + p, b), random64()});
      target = make_address(1, 7, b);
      tick();
      read_queue[0].push_back(target);
      wait_idle("read behind a waiting write");
      bound = write_grant_cycle[3] + 4;
      if (last_presented[0] > bound)
        fail($sformatf("read behind the write granted in cycle %0d answered in cycle %0d", write_grant_cycle[3],
                       last_presented[0]));
      if (last_latency[0] > worst)
        worst = last_latency[0];
    end
    $display("FIGURE read_latency_after_write_cycles %0d", worst);

    // checkpoint or abort pending
    for (int i = 0; i < 4; i++) begin
      ticks(12);
      command_queue.push_back(command_for(i < 2 ? OP_CHECKPOINT : OP_ABORT, i % 2, 0, 0));
      for (int p = 0; p < 8; p++)
        read_queue[p].push_back(make_address(i % 2, below(16), p % 4));
      wait_idle("reads behind a checkpoint or abort");
      for (int p = 0; p < 8; p++)
        if (read_accept_cycle[p] == command_accept_cycle && last_presented[p] > command_presented_cycle + 4)
          fail($sformatf("rd%0d read behind the command of cycle %0d answered in cycle %0d, response in cycle %0d", p,
                         command_accept_cycle, last_presented[p], command_presented_cycle));
      if (read_accept_cycle[0] != command_accept_cycle)
        fail("reads and command offered together were not accepted together");
    end
    write_all();

    // uncontended restore, both threads, both priorities
    for (int i = 0; i < 4; i++) begin
      thread = i % 2;
      run_command(command_for(OP_CONFIG, 0, 0, i / 2), response);
      run_command(command_for(OP_CHECKPOINT, thread, 0, 0), response);
      slot = response[2:0];
      write_all(thread, 1);
      ticks(12);
      run_command(command_for(OP_RESTORE, thread, slot, 0), response);
      if (command_presented_cycle - command_accept_cycle > 14)
        fail($sformatf("uncontended restore took %0d cycles", command_presented_cycle - command_accept_cycle));
      if (command_presented_cycle - command_accept_cycle > restore_worst)
        restore_worst = command_presented_cycle - command_accept_cycle;
      read_all(thread);
    end
    $display("FIGURE restore_cycles %0d", restore_worst);

    // a spill ends within ten cycles of its flash copy
    for (int t = 0; t < 2; t++) begin
      write_all(t, 1);
      slot = model.newest[t] + 3'd1;
      command_log.delete();
      command_queue.push_back(command_for(OP_CHECKPOINT, t, 0, 0));
      command_queue.push_back(command_for(OP_RESTORE, t, slot, 0));
      wait_accepted(1);
      for (int a = 0; a < 32; a++)
        write_queue[a % 4].push_back({prf_model::arch_address(t, a), random64()});
      wait_idle("restore behind a spill");
      if (command_log.size() != 2)
        fail("checkpoint and restore were not both answered");
      else if (command_log[1].accepted > command_log[0].presented + 11)
        fail($sformatf("restore after a checkpoint accepted in cycle %0d, spill due to end by cycle %0d",
                       command_log[1].accepted, command_log[0].presented + 11));
      read_all(t);
    end
  endtask

  // random traffic against the model
  task automatic test_random();
    logic [31:0] response;
    write_all();
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);

    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 8; p++) begin
      read_percent[p] = 60;
      rd_ready_percent[p] = 30 + below(60);
    end
    for (int p = 0; p < 4; p++)
      write_percent[p] = 50;
    hot_percent = 25;
    rsp_ready_percent = 60;
    command_source = COMMANDS_RANDOM;
    command_percent = 25;
    clear_stats();
    ticks(2500);
    $display("FIGURE random_commands %0d", commands_accepted);
    $display("FIGURE random_reads %0d", reads_accepted);
    $display("FIGURE random_writes %0d", writes_accepted);
    hot_percent = 0;
    stop_traffic("random traffic");
    read_all();
  endtask

  // acceptance order around checkpoints, aborts and bank conflicts
  task automatic test_ordering();
    logic [31:0] response;
    logic [6:0] target;
    logic [63:0] data;
    int bank;
    int unsigned offered;
    bit late;

    write_all();
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);

    // writes colliding on one bank around every checkpoint and abort
    for (int op = 0; op < 2; op++)
      for (int t = 0; t < 2; t++)
        for (int offset = -2; offset <= 2; offset++) begin
          bank = below(4);
          for (int step = 0; step < 6; step++) begin
            for (int p = 0; p < 4; p++)
              write_queue[p].push_back({make_address(below(4) == 0 ? 1 - t : t, below(16), bank), random64()});
            read_queue[step].push_back(make_address(t, below(16), bank));
            read_queue[step + 2].push_back(make_address(t, below(16), (bank + 1) % 4));
            if (step == 2 + offset)
              command_queue.push_back(command_for(op == 0 ? OP_CHECKPOINT : OP_ABORT, t, 0, 0));
            tick();
          end
          wait_idle("writes around a checkpoint or abort");
          read_all(t);
          if (op == 0) begin
            expect_status(command_for(OP_ABORT, t, 0, 0), ST_OK, "abort after colliding writes");
            read_all(t);
          end
        end

    // reads accepted before an abort but granted after it, and reads accepted after it
    write_all(0);
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    write_all(0);
    for (int p = 0; p < 8; p++)
      read_queue[p].push_back(make_address(0, p, 0));
    tick();
    offered = cycle - 1;
    command_queue.push_back(command_for(OP_ABORT, 0, 0, 0));
    for (int p = 0; p < 8; p++)
      read_queue[p].push_back(make_address(0, p, 0));
    read_log.delete();
    wait_idle("reads around an abort");
    late = 0;
    foreach (read_log[i])
      if (read_log[i].accepted == offered && read_log[i].presented > command_accept_cycle + 4)
        late = 1;
    if (command_accept_cycle != offered + 1 || !late)
      fail("no read accepted before the abort was answered after it");

    // read before a write of the same register, all eight ports on one bank
    write_all();
    for (int p = 0; p < 8; p++)
      read_queue[p].push_back(make_address(1, 8 + p, 3));
    tick();
    offered = cycle - 1;
    write_queue[0].push_back({make_address(1, 15, 3), random64()});
    write_queue[1].push_back({make_address(1, 14, 3), random64()});
    wait_idle("read before a write on a crowded bank");
    if (read_accept_cycle[7] != offered || write_accept_cycle[0] != offered + 1)
      fail("read and later write of one register were not accepted in consecutive cycles");

    // read and write of one register in one cycle, either value
    target = make_address(0, 3, 1);
    read_queue[0].push_back(target);
    write_queue[2].push_back({target, random64()});
    wait_idle("read and write in one cycle");
    if (read_accept_cycle[0] != write_accept_cycle[2])
      fail("read and write offered together were not accepted together");
    read_queue[1].push_back(target);
    wait_idle("read after a same-cycle write");

    // two writes of one register in one cycle
    target = make_address(1, 2, 2);
    data = random64();
    write_queue[0].push_back({target, random64()});
    write_queue[3].push_back({target, data});
    wait_idle("two writes in one cycle");
    if (write_accept_cycle[0] != write_accept_cycle[3] || model.active[target] != data)
      fail("two writes offered together were not accepted together");
    read_queue[4].push_back(target);
    wait_idle("read after two writes");

    // write held by bank conflicts, read of it in a later cycle
    for (int p = 0; p < 4; p++)
      write_queue[p].push_back({make_address(0, 8 + p, 2), random64()});
    tick();
    read_queue[5].push_back(make_address(0, 11, 2));
    wait_idle("read behind a held write");

    // write in the cycle of a checkpoint lands after it
    target = make_address(0, 1, 0);
    command_queue.push_back(command_for(OP_CHECKPOINT, 0, 0, 0));
    write_queue[1].push_back({target, random64()});
    read_queue[2].push_back(target);
    wait_idle("write with a checkpoint");
    if (write_accept_cycle[1] != command_accept_cycle)
      fail("write and checkpoint offered together were not accepted together");
    if (model.shadow[target] == model.active[target])
      fail("checkpoint took the value of a write accepted in its own cycle");
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_OK, "abort after a checkpoint");
    read_queue[3].push_back(target);
    wait_idle("read of the shadow");

    // write and read in the cycle of an abort land after it
    target = make_address(0, 6, 3);
    command_queue.push_back(command_for(OP_ABORT, 0, 0, 0));
    write_queue[3].push_back({target, random64()});
    read_queue[6].push_back(make_address(0, 9, 3));
    wait_idle("write and read with an abort");
    if (write_accept_cycle[3] != command_accept_cycle || read_accept_cycle[6] != command_accept_cycle)
      fail("write, read and abort offered together were not accepted together");
    read_all(0);

    // every register: a write in the cycle of a checkpoint lands after the flash copy
    for (int t = 0; t < 2; t++)
      for (int entry = 0; entry < 16; entry++) begin
        for (int b = 0; b < 4; b++)
          write_queue[b].push_back({make_address(t, entry, b), random64()});
        wait_idle("writes before a checkpoint");
        command_queue.push_back(command_for(OP_CHECKPOINT, t, 0, 0));
        for (int b = 0; b < 4; b++)
          write_queue[b].push_back({make_address(t, entry, b), random64()});
        wait_idle("writes with a checkpoint");
        for (int b = 0; b < 4; b++)
          if (write_accept_cycle[b] != command_accept_cycle)
            fail($sformatf("write of %02h and checkpoint offered together were not accepted together",
                           make_address(t, entry, b)));
        expect_status(command_for(OP_ABORT, t, 0, 0), ST_OK, "abort after a checkpoint with writes");
        for (int b = 0; b < 4; b++)
          read_queue[2 * b + below(2)].push_back(make_address(t, entry, b));
        wait_idle("reads of the shadows");
      end
    read_all();
  endtask

  // checkpoint table, slots and restores
  task automatic test_checkpoint();
    logic [31:0] response;
    logic [23:0] data;
    logic [2:0] slot_a;
    logic [2:0] slot_b;
    logic [2:0] first;
    int unsigned worst;
    bit differ;

    write_all();

    // back-to-back checkpoints of one thread, then of both threads
    for (int pair = 0; pair < 2; pair++) begin
      slot_a = model.newest[0] + 3'd1;
      slot_b = pair == 0 ? slot_a + 3'd1 : model.newest[1] + 3'd1;
      command_queue.push_back(command_for(OP_CHECKPOINT, 0, 0, 0));
      command_queue.push_back(command_for(OP_CHECKPOINT, pair, 0, 0));
      traffic = TRAFFIC_RANDOM;
      entry_low = 0;
      entry_high = 7;
      for (int p = 0; p < 4; p++)
        write_percent[p] = 100;
      wait_accepted(2);
      ticks(6);
      stop_traffic("writes between checkpoints");
      entry_high = 15;
      if (pair == 0) begin
        differ = 0;
        for (int w = 0; w < 32; w++)
          if (model.slot_word[0][slot_a][w] != model.slot_word[0][slot_b][w])
            differ = 1;
        if (!differ)
          fail("no write landed between the two checkpoints");
      end
      write_all(0, 1);
      write_all(1, 1);
      expect_status(command_for(OP_RESTORE, 0, slot_a, 0), ST_OK, "restore of the first checkpoint");
      read_all(0);
      expect_status(command_for(OP_RESTORE, pair, slot_b, 0), ST_OK, "restore of the second checkpoint");
      read_all(pair);
    end

    // a checkpoint into a full table overwrites the oldest slot
    run_command(command_for(OP_RELEASE, 1, 0, 8'hff), response);
    first = model.newest[1] + 3'd1;
    for (int i = 0; i < 9; i++) begin
      write_queue[i % 4].push_back({make_address(1, i % 8, i % 4), random64()});
      wait_idle("write between checkpoints");
      run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
      if (response[3:0] != {i == 8, 3'(first + i)})
        fail($sformatf("checkpoint %0d into the table answered %08h", i, response));
    end
    status_read(2, data);
    if (data[7:0] != 8'hff)
      fail($sformatf("thread 1 slot valid bits %02h after nine checkpoints", data[7:0]));
    expect_status(command_for(OP_RESTORE, 1, first + 3'd1, 0), ST_OK, "restore of a slot after the overwrite");
    read_all(1);
    expect_status(command_for(OP_RESTORE, 1, first, 0), ST_OK, "restore of the overwritten slot");
    read_all(1);

    // background restore against writes held on its bank
    worst = 0;
    for (int ports = 2; ports <= 4; ports += 2) begin
      run_command(command_for(OP_CONFIG, 0, 0, 0), response);
      run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
      slot_a = response[2:0];
      write_all(0, 1);
      ticks(12);
      traffic = TRAFFIC_RANDOM;
      avoid_arch_thread = 0;
      for (int p = 0; p < ports; p++) begin
        write_percent[p] = 100;
        write_bank[p] = 2;
      end
      ticks(4);
      run_command(command_for(OP_RESTORE, 0, slot_a, 0), response, 400);
      if (command_presented_cycle - command_accept_cycle > 150)
        fail($sformatf("background restore against %0d write ports took %0d cycles", ports,
                       command_presented_cycle - command_accept_cycle));
      if (command_presented_cycle - command_accept_cycle > worst)
        worst = command_presented_cycle - command_accept_cycle;
      stop_traffic("background restore");
      for (int p = 0; p < 4; p++) begin
        write_percent[p] = 0;
        write_bank[p] = -1;
      end
      avoid_arch_thread = -1;
      read_all(0);
    end
    $display("FIGURE restore_contended_cycles %0d", worst);

    // foreground restore holds every write port
    run_command(command_for(OP_CONFIG, 0, 0, 1), response);
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    slot_a = response[2:0];
    write_all(1, 1);
    ticks(12);
    traffic = TRAFFIC_RANDOM;
    avoid_arch_thread = 1;
    for (int p = 0; p < 4; p++)
      write_percent[p] = 100;
    ticks(4);
    run_command(command_for(OP_RESTORE, 1, slot_a, 0), response);
    $display("FIGURE restore_foreground_contended_cycles %0d", command_presented_cycle - command_accept_cycle);
    stop_traffic("foreground restore");
    for (int p = 0; p < 4; p++)
      write_percent[p] = 0;
    avoid_arch_thread = -1;
    read_all(1);

    // restoring a slot that is not the newest leaves no shadow
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    slot_a = response[2:0];
    write_all(0, 1);
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    expect_status(command_for(OP_RESTORE, 0, slot_a, 0), ST_OK, "restore of an older slot");
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_NO_SHADOW, "abort after restoring an older slot");
    read_all(0);

    // restoring the newest slot keeps it
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    slot_a = response[2:0];
    write_all(0);
    expect_status(command_for(OP_RESTORE, 0, slot_a, 0), ST_OK, "restore of the newest slot");
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_OK, "abort after restoring the newest slot");
    read_all(0);

    // a restore writes architectural entries only
    write_all(1);
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    slot_a = response[2:0];
    write_all(1);
    expect_status(command_for(OP_ABORT, 1, 0, 0), ST_OK, "abort before a restore");
    write_all(1, 1);
    expect_status(command_for(OP_RESTORE, 1, slot_a, 0), ST_OK, "restore over selected shadows");
    read_all(1);

    // after a swap-in, no shadow and no slot
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    slot_a = response[2:0];
    expect_status(command_for(OP_SWAP_OUT, 1, 4, 0), ST_OK, "swap-out");
    expect_status(command_for(OP_SWAP_IN, 1, 4, 0), ST_OK, "swap-in");
    expect_status(command_for(OP_ABORT, 1, 0, 0), ST_NO_SHADOW, "abort after a swap-in");
    expect_status(command_for(OP_RESTORE, 1, slot_a, 0), ST_EMPTY_SLOT, "restore of an old slot after a swap-in");
    read_all(1);

    // release clears valid bits only
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    slot_a = response[2:0];
    run_command(command_for(OP_RELEASE, 0, 0, 1 << slot_a), response);
    expect_status(command_for(OP_RESTORE, 0, slot_a, 0), ST_EMPTY_SLOT, "restore of a released slot");
    status_read(1, data);
    if (data[11:8] != {1'b1, slot_a} || data[slot_a])
      fail($sformatf("thread 0 state %03h after releasing slot %0d", data[11:0], slot_a));
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_OK, "abort after a release");
    read_all(0);

    // a checkpoint keeps the shadow of every selected entry
    for (int t = 0; t < 2; t++) begin
      write_all(t);
      run_command(command_for(OP_CHECKPOINT, t, 0, 0), response);
      write_all(t);
      expect_status(command_for(OP_ABORT, t, 0, 0), ST_OK, "abort before a checkpoint over selected entries");
      run_command(command_for(OP_CHECKPOINT, t, 0, 0), response);
      read_all(t);
      write_all(t);
      expect_status(command_for(OP_ABORT, t, 0, 0), ST_OK, "abort after a checkpoint over selected entries");
      read_all(t);
    end
  endtask

  // parked contexts
  task automatic test_swap();
    logic [31:0] response;
    logic [23:0] data;
    logic [2:0] slot;
    int order [16];
    int swap;

    write_all();

    // later writes stay out of the context, and wait for the swap-out
    command_queue.push_back(command_for(OP_SWAP_OUT, 0, 0, 0));
    for (int step = 0; step < 12; step++) begin
      for (int p = 0; p < 4; p++)
        write_queue[p].push_back({make_address(0, below(8), p), random64()});
      tick();
    end
    wait_idle("writes behind a swap-out");
    write_all(0);
    expect_status(command_for(OP_SWAP_IN, 0, 0, 0), ST_OK, "swap-in of thread 0");
    read_all(0);

    // overwrite flag and empty context
    run_command(command_for(OP_SWAP_OUT, 1, 0, 0), response);
    if (response[0])
      fail("swap-out into a freed context reported it parked");
    run_command(command_for(OP_SWAP_OUT, 0, 0, 0), response);
    if (!response[0])
      fail("swap-out over a parked context did not report it");
    expect_status(command_for(OP_SWAP_IN, 1, 5, 0), ST_EMPTY_CONTEXT, "swap-in of a free context");

    // a context moves between threads
    write_all(1);
    expect_status(command_for(OP_SWAP_IN, 1, 0, 0), ST_OK, "swap-in of thread 0's context into thread 1");
    read_all(1);

    // all sixteen contexts, with traffic
    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 8; p++)
      read_percent[p] = 30;
    for (int p = 0; p < 4; p++)
      write_percent[p] = 30;
    for (int c = 0; c < 16; c++) begin
      run_command(command_for(OP_SWAP_OUT, c % 2, c, 0), response);
      ticks(below(6));
    end
    status_read(3, data);
    if (data[15:0] != 16'hffff)
      fail($sformatf("parked bits %04h after sixteen swap-outs", data[15:0]));
    for (int c = 0; c < 16; c++)
      order[c] = c;
    for (int c = 15; c > 0; c--) begin
      swap = below(c + 1);
      {order[c], order[swap]} = {order[swap], order[c]};
    end
    for (int c = 0; c < 16; c++) begin
      stop_traffic("swap-in");
      expect_status(command_for(OP_SWAP_IN, 1 - order[c] % 2, order[c], 0), ST_OK, "swap-in");
      read_all(1 - order[c] % 2);
      traffic = TRAFFIC_RANDOM;
    end
    stop_traffic("swaps");
    for (int p = 0; p < 8; p++)
      read_percent[p] = 0;
    for (int p = 0; p < 4; p++)
      write_percent[p] = 0;
    status_read(3, data);
    if (data[15:0] != 16'h0000)
      fail($sformatf("parked bits %04h after sixteen swap-ins", data[15:0]));

    // BIST refused until every slot and context is free
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    expect_status(command_for(OP_SWAP_OUT, 1, 3, 0), ST_OK, "swap-out before BIST");
    expect_status(command_for(OP_BIST_START, 0, 0, 0), ST_BIST_REFUSED, "BIST with a valid slot and a parked context");
    status_read(0, data);
    if (data != 0)
      fail($sformatf("BIST status %06h after a refused start", data));
    expect_status(command_for(OP_RELEASE, 0, 0, 8'hff), ST_OK, "release before BIST");
    expect_status(command_for(OP_BIST_START, 0, 0, 0), ST_BIST_REFUSED, "BIST with a parked context");
    write_all(1);
    expect_status(command_for(OP_SWAP_IN, 1, 3, 0), ST_OK, "swap-in before BIST");
    read_all(1);
    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 8; p++)
      read_percent[p] = 40;
    for (int p = 0; p < 4; p++)
      write_percent[p] = 40;
    expect_status(command_for(OP_BIST_START, 0, 0, 0), ST_OK, "BIST with the table empty");
    stop_traffic("BIST");
    status_read(0, data);
    if (data != {2'b0, 10'h3ff, 1'b0, 1'b1, 10'h000})
      fail($sformatf("BIST status %06h after BIST", data));
    status_read(1, data);
    if (data[7:0] != 0)
      fail($sformatf("thread 0 valid bits %02h after BIST", data[7:0]));
    status_read(2, data);
    if (data[11] || data[7:0] != 0)
      fail($sformatf("thread 1 state %03h after BIST", data[11:0]));
    status_read(3, data);
    if (data[15:0] != 0)
      fail($sformatf("parked bits %04h after BIST", data[15:0]));
    read_all();
  endtask

  // opcodes, status codes, selects and BIST
  task automatic test_bist();
    logic [31:0] response;
    logic [23:0] data;
    logic [2:0] slot;
    int unsigned started;
    int unsigned finished;
    int unsigned target;

    write_all();
    status_read(0, data);
    if (data != 0)
      fail($sformatf("BIST status %06h after reset", data));
    for (int t = 1; t <= 2; t++) begin
      status_read(t, data);
      if (data != 24'h000700)
        fail($sformatf("thread %0d state %06h after reset", t - 1, data));
    end
    status_read(3, data);
    if (data != 0)
      fail($sformatf("context state %06h after reset", data));

    // every opcode and status code
    expect_status(command_for(OP_NOP, 0, 0, 0), ST_OK, "no operation");
    for (int op = 10; op < 16; op++)
      expect_status(command_for(4'(op), 0, 0, 0), ST_BAD_OPCODE, "unused opcode");
    for (int i = 0; i < 6; i++)
      expect_status(command_for(OP_STATUS, 0, 0, i == 0 ? 8'h04 : i == 1 ? 8'h80 : i == 2 ? 8'hfc : (below(63) + 1) << 2 | below(4)),
                    ST_BAD_SELECT, "status read with a bad select");
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_NO_SHADOW, "abort with no checkpoint");
    expect_status(command_for(OP_ABORT, 1, 0, 0), ST_NO_SHADOW, "abort with no checkpoint");
    expect_status(command_for(OP_RESTORE, 0, 3, 0), ST_EMPTY_SLOT, "restore with no checkpoint");
    expect_status(command_for(OP_SWAP_IN, 1, 9, 0), ST_EMPTY_CONTEXT, "swap-in of a free context");
    expect_status(command_for(OP_RELEASE, 1, 0, 8'h5a), ST_OK, "release of free slots");
    for (int choice = 1; choice >= 0; choice--) begin
      expect_status(command_for(OP_CONFIG, below(2), below(16), choice), ST_OK, "configuration");
      status_read(3, data);
      if (data[16] != choice[0])
        fail($sformatf("restore priority %0d after configuring %0d", data[16], choice));
    end
    expect_status(command_for(OP_CHECKPOINT, 0, 0, 0), ST_OK, "checkpoint");
    slot = model.newest[0];
    expect_status(command_for(OP_ABORT, 0, 0, 0), ST_OK, "abort");
    expect_status(command_for(OP_BIST_START, 0, 0, 0), ST_BIST_REFUSED, "BIST with a valid slot");
    expect_status(command_for(OP_RESTORE, 0, slot, 0), ST_OK, "restore");
    expect_status(command_for(OP_SWAP_OUT, 0, 1, 0), ST_OK, "swap-out");
    expect_status(command_for(OP_SWAP_IN, 0, 1, 0), ST_OK, "swap-in");
    expect_status(command_for(OP_RELEASE, 0, 0, 8'hff), ST_OK, "release");
    for (int choice = 0; choice < 4; choice++)
      expect_status(command_for(OP_STATUS, 0, 0, choice), ST_OK, "status read");
    read_all();

    // BIST of all ten macros while reads and writes go on
    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 8; p++) begin
      read_percent[p] = 50;
      rd_ready_percent[p] = 70;
    end
    for (int p = 0; p < 4; p++)
      write_percent[p] = 50;
    rsp_ready_percent = 50;
    command_log.delete();
    target = responses_taken + 2;
    command_queue.push_back(command_for(OP_BIST_START, 0, 0, 0));
    command_queue.push_back(command_for(OP_STATUS, 0, 0, 0));
    while (responses_taken < target)
      tick();
    stop_traffic("BIST");
    if (command_log.size() != 2 || command_log[0].word[31:28] != OP_BIST_START)
      fail("BIST start and status read were not answered in order");
    else begin
      $display("FIGURE bist_cycles %0d", command_log[0].presented - command_log[0].accepted);
      if (command_log[0].presented - command_log[0].accepted != 649)
        fail($sformatf("BIST responded %0d cycles after acceptance, the specification gives 649",
                       command_log[0].presented - command_log[0].accepted));
      if (command_log[1].accepted <= command_log[0].presented)
        fail("a command was accepted during BIST");
    end
    expect_word("status after BIST", last_response, {OP_STATUS, ST_OK, 2'b0, ~model.faulty, 1'b0, 1'b1, model.faulty});
    read_all();

    // pass bits hold until reset
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    status_read(0, data);
    if (data[21:12] != ~model.faulty || data[9:0] != model.faulty)
      fail($sformatf("BIST status %06h after a checkpoint, faulty macros %03h", data, model.faulty));
    reset_core();
    ticks(6);
    status_read(0, data);
    if (data != 0)
      fail($sformatf("BIST status %06h after reset", data));
    read_all();
  endtask

  function automatic void offer_everything();
    for (int p = 0; p < 8; p++)
      read_queue[p].push_back(make_address(below(2), below(16), p % 4));
    for (int p = 0; p < 4; p++)
      write_queue[p].push_back({make_address(below(2), below(16), p), random64()});
    command_queue.push_back(command_for(OP_STATUS, 0, 0, 1));
  endfunction

  task automatic check_cleared(string what);
    logic [23:0] data;
    for (int choice = 0; choice < 4; choice++) begin
      status_read(choice, data);
      if (data != (choice == 1 || choice == 2 ? 24'h000700 : 24'h0))
        fail($sformatf("%s: status select %0d reads %06h", what, choice, data));
    end
  endtask

  task automatic random_traffic(int commands);
    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 8; p++) begin
      read_percent[p] = 60;
      rd_ready_percent[p] = 60;
    end
    for (int p = 0; p < 4; p++)
      write_percent[p] = 40;
    rsp_ready_percent = 70;
    command_source = commands > 0 ? COMMANDS_RANDOM : COMMANDS_NONE;
    command_percent = commands;
  endtask

  // resets alone and together
  task automatic test_reset();
    logic [31:0] response;
    logic [23:0] data;

    // random start: every input random, nothing judged
    engine_on = 0;
    repeat (20 + below(20)) begin
      rd_req_valid = random64()[7:0];
      rd_rsp_ready = random64()[7:0];
      wr_valid = random64()[3:0];
      for (int p = 0; p < 8; p++)
        rd_req_addr[p] = random64()[6:0];
      for (int p = 0; p < 4; p++)
        {wr_addr[p], wr_data[p]} = {random64()[6:0], random64()};
      cmd_valid = random64()[0];
      cmd_data = random64()[31:0];
      rsp_ready = random64()[0];
      tick();
    end
    engine_on = 1;

    // both resets at their minimum length, an access in the first cycle after
    fork
      pulse_test_reset(8);
    join_none
    rst_n = 0;
    ticks(8);
    rst_n = 1;
    offer_everything();
    wait_idle("access after both resets");
    check_cleared("both resets from a random start");

    // rst_n alone in mid-traffic
    write_all();
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    run_command(command_for(OP_SWAP_OUT, 1, 3, 0), response);
    run_command(command_for(OP_CONFIG, 0, 0, 1), response);
    random_traffic(20);
    ticks(300);
    command_source = COMMANDS_NONE;
    wait_commands();
    run_command(command_for(OP_CHECKPOINT, 0, 0, 0), response);

    // thread 0 reads its shadows over newer active values
    // The last thread 0 write is kept more than 32 cycles ahead of the reset,
    // so the model still knows every active value that the reset uncovers.
    stop_traffic("traffic before the thread 0 writes");
    write_all(0);
    run_command(command_for(OP_ABORT, 0, 0, 0), response);
    traffic_thread = 1;
    random_traffic(0);
    ticks(40);
    command_queue.push_back(command_for(OP_RESTORE, 1, model.newest[1], 0));
    ticks(3);
    reset_core();
    offer_everything();
    ticks(20);
    traffic_thread = -1;
    stop_traffic("rst_n in mid-traffic");
    check_cleared("rst_n in mid-traffic");
    read_all();

    // rst_n during BIST
    command_queue.push_back(command_for(OP_BIST_START, 0, 0, 0));
    ticks(60);
    reset_core();
    offer_everything();
    wait_idle("access after a reset during BIST");
    check_cleared("rst_n during BIST");

    // test_rst_n alone: even traffic goes on without a wait
    run_command(command_for(OP_CHECKPOINT, 1, 0, 0), response);
    traffic = TRAFFIC_PATTERN;
    pattern_step = 0;
    pattern_reads = 0;
    ticks(32);
    pattern_reads = 1;
    ticks(24);
    clear_stats();
    measuring = 1;
    pulse_test_reset(8);
    ticks(24);
    measuring = 0;
    if (read_waits != 0 || write_waits != 0)
      fail($sformatf("test_rst_n: %0d read and %0d write requests waited", read_waits, write_waits));
    stop_traffic("test_rst_n alone");
    status_read(2, data);
    if (!data[11])
      fail("test_rst_n cleared the checkpoint state");
    read_all();

    // both resets in mid-traffic
    random_traffic(15);
    ticks(150);
    command_source = COMMANDS_NONE;
    fork
      pulse_test_reset(8);
    join_none
    reset_core();
    offer_everything();
    ticks(30);
    stop_traffic("both resets in mid-traffic");
    check_cleared("both resets in mid-traffic");
    read_all();
  endtask

  task automatic wait_commands();
    int waited = 0;
    while (command_queue.size() != 0 || command_expect.size() != 0) begin
      tick();
      waited++;
      if (waited == 4000) begin
        fail("commands still pending after 4000 cycles");
        finish_run();
      end
    end
  endtask

  // shift-clock generator
  task automatic frame_samples(int count, ref bit samples [$]);
    repeat (count) begin
      @(posedge test_clk);
      #(test_period_ns * 0.8);
      samples.push_back(scan_frame);
    end
  endtask

  function automatic void check_frames(string what, bit samples [$], int settle);
    int first = -1;
    for (int i = 0; i < settle && first < 0; i++)
      if (samples[i])
        first = i;
    if (first < 0) begin
      fail($sformatf("%s: no scan_frame within %0d test_clk cycles", what, settle));
      return;
    end
    for (int i = first; i < samples.size(); i++)
      if (samples[i] != ((i - first) % 5 == 0)) begin
        fail($sformatf("%s: scan_frame %b in test_clk cycle %0d, expected a pulse every fifth cycle from %0d", what,
                       samples[i], i, first));
        return;
      end
  endfunction

  // functional inputs in test mode
  bit test_traffic;
  bit test_traffic_live;
  bit test_checking;
  logic [7:0] test_held;
  logic [63:0] test_held_data [8];
  bit test_command_held;
  logic [31:0] test_command_data;
  logic [8:0] test_reported;
  int unsigned test_samples;

  function automatic void drive_test_inputs();
    bit all_high = below(4) != 0;
    rd_req_valid = all_high ? '1 : random64()[7:0];
    rd_rsp_ready = all_high ? '1 : random64()[7:0];
    wr_valid = all_high ? '1 : random64()[3:0];
    cmd_valid = all_high || random64()[0];
    rsp_ready = all_high || random64()[0];
    for (int p = 0; p < 8; p++)
      rd_req_addr[p] = random64()[6:0];
    for (int p = 0; p < 4; p++)
      {wr_addr[p], wr_data[p]} = {random64()[6:0], random64()};

    // a BIST start answers only after 649 cycles, when test mode is over, so a
    // command that slips through must be one that answers at once
    cmd_data = random64()[31:0];
    if (cmd_data[31:28] == OP_BIST_START)
      cmd_data[31:28] = OP_NOP;
  endfunction

  function automatic void quiet_inputs(bit ready);
    rd_req_valid = '0;
    wr_valid = '0;
    cmd_valid = 0;
    rd_rsp_ready = {8{ready}};
    rsp_ready = ready;
  endfunction

  function automatic void check_test_outputs();
    if (!test_mode || !test_checking)
      return;
    test_samples++;
    for (int p = 0; p < 8; p++)
      if (!test_reported[p] &&
          (rd_rsp_valid[p] !== test_held[p] || (test_held[p] && rd_rsp_data[p] !== test_held_data[p]))) begin
        test_reported[p] = 1;
        if (test_held[p])
          fail($sformatf("rd%0d response held into test mode changed: valid %b data %016h, was %016h", p,
                         rd_rsp_valid[p], rd_rsp_data[p], test_held_data[p]));
        else
          fail($sformatf("rd%0d_rsp_valid high while test_mode is high, data %016h", p, rd_rsp_data[p]));
      end
    if (!test_reported[8] &&
        (rsp_valid !== test_command_held || (test_command_held && rsp_data !== test_command_data))) begin
      test_reported[8] = 1;
      if (test_command_held)
        fail($sformatf("command response held into test mode changed: valid %b data %08h, was %08h", rsp_valid,
                       rsp_data, test_command_data));
      else
        fail($sformatf("rsp_valid high while test_mode is high, data %08h", rsp_data));
    end
  endfunction

  // outputs are checked in every cycle of either clock
  task automatic test_mode_traffic();
    test_traffic_live = 1;
    fork
      while (test_traffic) begin
        @(posedge test_clk);
        #(test_period_ns * 0.25);
        if (test_traffic)
          drive_test_inputs();
        #(test_period_ns * 0.55);
        check_test_outputs();
      end
      while (test_traffic) begin
        @(posedge clk);
        #(period_ns * 0.9);
        check_test_outputs();
      end
    join
    test_traffic_live = 0;
  endtask

  task automatic start_test_traffic();
    test_reported = '0;
    test_checking = 1;
    test_traffic = 1;
    fork
      test_mode_traffic();
    join_none
  endtask

  task automatic stop_test_traffic(bit ready);
    test_traffic = 0;
    wait (!test_traffic_live);
    quiet_inputs(ready);
  endtask

  // frame state from scan_frame, which is high in state 0
  task automatic wait_frame_state(int state);
    do begin
      @(posedge test_clk);
      #(test_period_ns * 0.25);
    end while (!scan_frame);
    repeat (state) begin
      @(posedge test_clk);
      #(test_period_ns * 0.25);
    end
  endtask

  // Every top and bank register sees one edge in each capture frame, so a BIST
  // started before test mode answers one clk cycle earlier for every capture
  // frame run in the middle of it. A capture frame that pulses no group shows
  // as a response one cycle late.
  task automatic stopped_entry(int state, int frames, bit stop_high = 0, int request_frame = 0);
    string what;
    int pulses = request_frame == 0 ? frames : frames - 2;
    int edges = 0;
    int first = 0;
    int unsigned cycles;

    if (stop_high)
      what = $sformatf("test_clk stopped high in state %0d", state);
    else
      what = $sformatf("test_clk stopped low in state %0d", state);
    if (request_frame != 0)
      what = $sformatf("%s, scan_en high at the start of frame %0d", what, request_frame + 1);
    command_log.delete();
    command_queue.push_back(command_for(OP_BIST_START, 0, 0, 0));
    wait_accepted(1);
    ticks(16);

    // clk stops low, then test_clk after its falling edge in the given state,
    // or at once in its high phase. The engine commits its last sample at the
    // first edge after the restart, which is safe because only the BIST is
    // outstanding and cmd_ready is low.
    clk_run = 0;
    @(negedge clk);
    wait_frame_state(state);
    if (stop_high)
      test_clk_hold = 1;
    else begin
      test_clk_run = 0;
      @(negedge test_clk);
    end
    #(test_period_ns * 3);
    test_mode = 1;
    #(test_period_ns * 3);

    // capture frames with no test_rst_n pulse. scan_en is raised in one frame
    // only, which blanks the two frames after its sample and shifts none.
    test_clk_hold = 0;
    test_clk_run = 1;
    for (int frame = 1; frame <= frames; frame++) begin
      do begin
        @(posedge test_clk);
        edges++;
        #(test_period_ns * 0.25);
      end while (!scan_frame);
      if (frame == 1)
        first = edges;
      scan_en = frame == request_frame;
    end
    test_clk_run = 0;
    @(negedge test_clk);
    #(test_period_ns * 3);
    test_mode = 0;
    #(test_period_ns * 3);
    clk_run = 1;
    test_clk_run = 1;

    if (first != 5 - state)
      fail($sformatf("%s: scan_frame rose on edge %0d after the restart, expected %0d", what, first, 5 - state));
    wait_commands();
    if (command_log.size() != 1)
      fail($sformatf("%s: BIST not answered once", what));
    else begin
      cycles = command_log[0].presented - command_log[0].accepted;
      if (cycles != 649 - pulses)
        fail($sformatf("%s: BIST answered after %0d clk cycles and %0d frames, expected %0d", what, cycles, frames,
                       649 - pulses));
    end
  endtask

  // In test mode every bank runs on its own shift clock, so clk running through
  // capture frames must not move a bank ahead of the others. A swap-out takes
  // one word from each bank in the same cycle and would never finish.
  task automatic swap_entry(int frames);
    write_all(0, 1);
    command_log.delete();
    command_queue.push_back(command_for(OP_SWAP_OUT, 0, 2, 0));
    wait_accepted(1);
    ticks(3);

    clk_run = 0;
    @(negedge clk);
    wait_frame_state(0);
    test_clk_run = 0;
    @(negedge test_clk);
    #(test_period_ns * 3);
    test_mode = 1;
    #(test_period_ns * 3);

    // The engine rests while clk runs in test mode, because every input reads
    // as 0 there and a handshake it counted would not take place. Its first
    // commit afterwards uses the last sample before the stop, when only the
    // swap-out was outstanding.
    engine_on = 0;
    clk_run = 1;
    test_clk_run = 1;
    repeat (frames)
      do begin
        @(posedge test_clk);
        #(test_period_ns * 0.25);
      end while (!scan_frame);
    test_clk_run = 0;
    @(negedge test_clk);
    clk_run = 0;
    wait (!clk);
    #(test_period_ns * 3);
    test_mode = 0;
    #(test_period_ns * 3);
    engine_on = 1;
    clk_run = 1;
    test_clk_run = 1;

    // the response is compared by the model, and the context must hold every word
    wait_commands();
    if (command_log.size() != 1)
      fail("swap-out across test mode not answered once");
    write_all(0, 1);
    expect_status(command_for(OP_SWAP_IN, 0, 2, 0), ST_OK, "swap-in after test mode");
    read_all(0);
  endtask

  task automatic test_scan();
    bit samples [$];
    int unsigned compared;
    int waited = 0;

    // start_run's reset leaves every port ready and nothing outstanding, so no
    // response may appear until a shift frame loads the registers
    engine_on = 0;
    if (readies() != '1)
      fail($sformatf("ports not ready before test mode: cmd %b wr %b rd %b", cmd_ready_s, wr_ready_s, rd_req_ready_s));
    test_held = '0;
    test_command_held = 0;
    test_samples = 0;
    test_mode = 1;
    start_test_traffic();
    pulse_test_reset(8);

    // capture frames alone, at least eleven, so that a command or read that
    // got past the pins would answer within them
    samples.delete();
    frame_samples(60, samples);

    // outputs unchecked from here, because the first shift frame can load a
    // response valid from scan_in
    test_checking = 0;

    // frames keep their phase through scan_en changes and rst_n
    scan_en = 1;
    frame_samples(40, samples);
    scan_en = 0;
    frame_samples(23, samples);
    scan_en = 1;
    frame_samples(17, samples);
    rst_n = 0;
    frame_samples(12, samples);
    rst_n = 1;
    for (int i = 0; i < 8; i++) begin
      scan_in = random64()[15:0];
      scan_en = random64()[0];
      frame_samples(1 + below(9), samples);
    end
    scan_en = 1;
    frame_samples(30, samples);
    check_frames("after test_rst_n", samples, 10);
    $display("FIGURE scan_frame_cycles %0d", samples.size());

    // a second release restarts the frames
    pulse_test_reset(8);
    samples.delete();
    frame_samples(60, samples);
    check_frames("after a second test_rst_n", samples, 10);

    // leave test mode between clk edges and reset the core, and forget every
    // register, because shift frames load them all from the chains
    stop_test_traffic(1);
    @(negedge clk);
    test_mode = 0;
    scan_en = 0;
    tick();
    model.power_up();
    engine_on = 1;
    reset_core();
    ticks(6);

    // capture frames alone: responses held on every port stay put with every
    // ready pin high, and no write lands
    write_all();
    compared = checked_reads;
    for (int p = 0; p < 8; p++) begin
      rd_ready_percent[p] = 0;
      read_queue[p].push_back(make_address(below(2), below(16), p % 4));
    end
    rsp_ready_percent = 0;
    command_queue.push_back(command_for(OP_STATUS, 0, 0, 1));
    while (rd_rsp_valid_s != '1 || !rsp_valid_s) begin
      tick();
      waited++;
      if (waited == 100) begin
        fail("responses not held on every port before test mode");
        finish_run();
      end
    end
    engine_on = 0;
    test_held = rd_rsp_valid_s;
    for (int p = 0; p < 8; p++)
      test_held_data[p] = rd_rsp_data_s[p];
    test_command_held = 1;
    test_command_data = rsp_data_s;
    test_mode = 1;
    start_test_traffic();
    repeat (100)
      @(posedge test_clk);
    stop_test_traffic(0);
    @(negedge clk);
    test_mode = 0;
    tick();
    engine_on = 1;
    stop_traffic("responses held through test mode");
    read_all();

    $display("FIGURE test_mode_samples %0d", test_samples);
    if (checked_reads - compared != 8 + 128)
      fail($sformatf("%0d reads compared after test mode, expected %0d", checked_reads - compared, 8 + 128));

    // test mode entered with both clocks stopped, test_clk in each state of a frame
    for (int state = 0; state < 5; state++)
      stopped_entry(state, 6);

    // test_clk held in the high phase of a capture pulse while test_mode rises
    stopped_entry(0, 6, 1);

    // scan_en sampled high at one frame start
    stopped_entry(0, 6, 0, 1);

    // clk running through capture frames in the middle of a swap-out
    swap_entry(2);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_period_ns = 1.6;
    cycle_limit = 12000;
    init_bench();
    model.faulty = fault_mask();
    if (test_name == "reset") begin
      rst_n = 1;
      test_rst_n = 1;
    end
    clk = 0;
    test_clk = 0;
    clk_run = 1;
    test_clk_run = 1;

    fork
      forever #(period_ns / 2) clk = ~clk & clk_run;
      forever #(test_period_ns / 2) if (!test_clk_hold) test_clk = ~test_clk & test_clk_run;
      begin
        #(period_ns * 1.0 * cycle_limit + 1000.0);
        fail("watchdog: simulation time ran out");
        finish_run();
      end
    join_none

    engine_on = 1;
    fork
      engine();
    join_none
    tick();
    if (test_name != "reset")
      start_run();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "ordering": test_ordering();
      "checkpoint": test_checkpoint();
      "swap": test_swap();
      "bist": test_bist();
      "reset": test_reset();
      "scan": test_scan();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
