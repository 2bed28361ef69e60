module prf
  import prf_pkg::*;
(
  // issue port 0
  input logic rd0_req_valid,
  input logic [ADDR_BITS-1:0] rd0_req_addr,
  output logic rd0_req_ready,
  output logic rd0_rsp_valid,
  output logic [DATA_BITS-1:0] rd0_rsp_data,
  input logic rd0_rsp_ready,
  input logic rd1_req_valid,
  input logic [ADDR_BITS-1:0] rd1_req_addr,
  output logic rd1_req_ready,
  output logic rd1_rsp_valid,
  output logic [DATA_BITS-1:0] rd1_rsp_data,
  input logic rd1_rsp_ready,
  input logic wr0_valid,
  input logic [ADDR_BITS-1:0] wr0_addr,
  input logic [DATA_BITS-1:0] wr0_data,
  output logic wr0_ready,

  // issue port 1
  input logic rd2_req_valid,
  input logic [ADDR_BITS-1:0] rd2_req_addr,
  output logic rd2_req_ready,
  output logic rd2_rsp_valid,
  output logic [DATA_BITS-1:0] rd2_rsp_data,
  input logic rd2_rsp_ready,
  input logic rd3_req_valid,
  input logic [ADDR_BITS-1:0] rd3_req_addr,
  output logic rd3_req_ready,
  output logic rd3_rsp_valid,
  output logic [DATA_BITS-1:0] rd3_rsp_data,
  input logic rd3_rsp_ready,
  input logic wr1_valid,
  input logic [ADDR_BITS-1:0] wr1_addr,
  input logic [DATA_BITS-1:0] wr1_data,
  output logic wr1_ready,

  // core clock, command and response
  input logic clk,
  input logic cmd_valid,
  input logic [31:0] cmd_data,
  output logic cmd_ready,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  input logic rsp_ready,

  // issue port 2
  input logic rd4_req_valid,
  input logic [ADDR_BITS-1:0] rd4_req_addr,
  output logic rd4_req_ready,
  output logic rd4_rsp_valid,
  output logic [DATA_BITS-1:0] rd4_rsp_data,
  input logic rd4_rsp_ready,
  input logic rd5_req_valid,
  input logic [ADDR_BITS-1:0] rd5_req_addr,
  output logic rd5_req_ready,
  output logic rd5_rsp_valid,
  output logic [DATA_BITS-1:0] rd5_rsp_data,
  input logic rd5_rsp_ready,
  input logic wr2_valid,
  input logic [ADDR_BITS-1:0] wr2_addr,
  input logic [DATA_BITS-1:0] wr2_data,
  output logic wr2_ready,

  // issue port 3
  input logic rd6_req_valid,
  input logic [ADDR_BITS-1:0] rd6_req_addr,
  output logic rd6_req_ready,
  output logic rd6_rsp_valid,
  output logic [DATA_BITS-1:0] rd6_rsp_data,
  input logic rd6_rsp_ready,
  input logic rd7_req_valid,
  input logic [ADDR_BITS-1:0] rd7_req_addr,
  output logic rd7_req_ready,
  output logic rd7_rsp_valid,
  output logic [DATA_BITS-1:0] rd7_rsp_data,
  input logic rd7_rsp_ready,
  input logic wr3_valid,
  input logic [ADDR_BITS-1:0] wr3_addr,
  input logic [DATA_BITS-1:0] wr3_data,
  output logic wr3_ready,

  // reset and test
  input logic rst_n,
  input logic test_clk,
  input logic test_rst_n,
  input logic test_mode,
  input logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  output logic scan_frame
);

  logic clk_top;
  logic [BANKS-1:0] bank_clk;
  logic [4:0] shift_clk;
  logic scan_enable;

  logic top_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic ready_enable;

  logic [READ_PORTS-1:0] rd_req_valid;
  logic [READ_PORTS-1:0][ADDR_BITS-1:0] rd_req_addr;
  logic [READ_PORTS-1:0] rd_req_ready;
  logic [READ_PORTS-1:0] rd_rsp_valid;
  logic [READ_PORTS-1:0][DATA_BITS-1:0] rd_rsp_data;
  logic [READ_PORTS-1:0] rd_rsp_ready;
  logic [WRITE_PORTS-1:0] wr_valid;
  logic [WRITE_PORTS-1:0][ADDR_BITS-1:0] wr_addr;
  logic [WRITE_PORTS-1:0][DATA_BITS-1:0] wr_data;
  logic [WRITE_PORTS-1:0] wr_ready;

  logic [BANKS-1:0] bank_rdp0_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_rdp0_entry;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_rdp0_data;
  logic [BANKS-1:0] bank_rdp1_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_rdp1_entry;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_rdp1_data;
  logic [BANKS-1:0] bank_wr_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_wr_entry;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_wr_data;

  logic barrier_mark;
  logic hold_young_reads;
  logic hold_young_writes;
  logic write_block;
  logic wr_ready_block;
  logic [BANKS-1:0] bank_write_withhold;
  logic older_reads_pending;
  logic older_writes_pending;
  logic write_granted_q;

  logic [1:0] mnt_ckpt;
  logic [1:0] mnt_abort;
  logic [2:0] mnt_spill_slot;
  logic mnt_restore;
  logic mnt_swap_out;
  logic mnt_thread;
  logic [2:0] mnt_restore_slot;
  logic [BANKS-1:0] mnt_spill_busy;
  logic [BANKS-1:0] mnt_restore_busy;
  logic [BANKS-1:0] mnt_restore_wait;
  logic [BANKS-1:0] bank_swap_valid;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_swap_data;

  logic swap_out_start;
  logic swap_in_start;
  logic [3:0] swap_context;
  logic swap_thread;
  logic swap_done;
  logic swapin_valid;
  logic [ENTRY_BITS-1:0] swapin_entry;
  logic [BANKS*DATA_BITS-1:0] swapin_data;

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_en;
  logic bist_clear;
  logic bist_we;
  logic bist_re;
  logic [5:0] bist_addr;
  logic bist_wdata;
  logic bist_expect;
  logic [BANKS-1:0][1:0] bank_bist_fail;
  logic [1:0] engine_bist_fail;

  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS-1:0][3:0] bank_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // clocks
  prf_shift_clock_gen u_shift_clock_gen (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .shift_clk(shift_clk),
    .scan_enable(scan_enable),
    .scan_frame(scan_frame)
  );

  prf_clock_mux u_top_clock_mux (
    .clk_func(clk),
    .clk_test(shift_clk[4]),
    .test_mode(test_mode),
    .clk_out(clk_top)
  );

  prf_clock_mux u_bank_clock_mux0 (
    .clk_func(clk),
    .clk_test(shift_clk[0]),
    .test_mode(test_mode),
    .clk_out(bank_clk[0])
  );

  prf_clock_mux u_bank_clock_mux1 (
    .clk_func(clk),
    .clk_test(shift_clk[1]),
    .test_mode(test_mode),
    .clk_out(bank_clk[1])
  );

  prf_clock_mux u_bank_clock_mux2 (
    .clk_func(clk),
    .clk_test(shift_clk[2]),
    .test_mode(test_mode),
    .clk_out(bank_clk[2])
  );

  prf_clock_mux u_bank_clock_mux3 (
    .clk_func(clk),
    .clk_test(shift_clk[3]),
    .test_mode(test_mode),
    .clk_out(bank_clk[3])
  );

  // reset
  prf_sync u_reset_sync (
    .clk(clk_top),
    .d(rst_n),
    .q(top_rst_n)
  );

  // keep stops synthesis from merging the four identical registers,
  // so that each can be placed beside its own bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk_top) begin
      bank_rst_n[b] <= top_rst_n;
    end
  end

  // ports open one cycle after the banks leave reset
  always_ff @(posedge clk_top) begin
    if (!top_rst_n) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= &bank_rst_n;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // functional inputs
  // The scan modes hold every functional input at 0 behind its pin. The
  // issue cluster drives these pins from its own shift clocks, and the top's
  // capture clock reaches its registers about 0.5 ns after the test clock
  // pin, so no pin-timed input could be held against it.
  logic inputs_open;
  logic command_valid;
  logic [31:0] command_data;
  logic response_ready;

  assign inputs_open = ~test_mode;
  assign command_valid = cmd_valid & inputs_open;
  assign command_data = cmd_data & {32{inputs_open}};
  assign response_ready = rsp_ready & inputs_open;

  // issue ports
  assign rd_req_valid[0] = rd0_req_valid & inputs_open;
  assign rd_req_addr[0] = rd0_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[0] = rd0_rsp_ready & inputs_open;
  assign rd0_req_ready = rd_req_ready[0];
  assign rd0_rsp_valid = rd_rsp_valid[0];
  assign rd0_rsp_data = rd_rsp_data[0];

  assign rd_req_valid[1] = rd1_req_valid & inputs_open;
  assign rd_req_addr[1] = rd1_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[1] = rd1_rsp_ready & inputs_open;
  assign rd1_req_ready = rd_req_ready[1];
  assign rd1_rsp_valid = rd_rsp_valid[1];
  assign rd1_rsp_data = rd_rsp_data[1];

  assign rd_req_valid[2] = rd2_req_valid & inputs_open;
  assign rd_req_addr[2] = rd2_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[2] = rd2_rsp_ready & inputs_open;
  assign rd2_req_ready = rd_req_ready[2];
  assign rd2_rsp_valid = rd_rsp_valid[2];
  assign rd2_rsp_data = rd_rsp_data[2];

  assign rd_req_valid[3] = rd3_req_valid & inputs_open;
  assign rd_req_addr[3] = rd3_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[3] = rd3_rsp_ready & inputs_open;
  assign rd3_req_ready = rd_req_ready[3];
  assign rd3_rsp_valid = rd_rsp_valid[3];
  assign rd3_rsp_data = rd_rsp_data[3];

  assign rd_req_valid[4] = rd4_req_valid & inputs_open;
  assign rd_req_addr[4] = rd4_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[4] = rd4_rsp_ready & inputs_open;
  assign rd4_req_ready = rd_req_ready[4];
  assign rd4_rsp_valid = rd_rsp_valid[4];
  assign rd4_rsp_data = rd_rsp_data[4];

  assign rd_req_valid[5] = rd5_req_valid & inputs_open;
  assign rd_req_addr[5] = rd5_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[5] = rd5_rsp_ready & inputs_open;
  assign rd5_req_ready = rd_req_ready[5];
  assign rd5_rsp_valid = rd_rsp_valid[5];
  assign rd5_rsp_data = rd_rsp_data[5];

  assign rd_req_valid[6] = rd6_req_valid & inputs_open;
  assign rd_req_addr[6] = rd6_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[6] = rd6_rsp_ready & inputs_open;
  assign rd6_req_ready = rd_req_ready[6];
  assign rd6_rsp_valid = rd_rsp_valid[6];
  assign rd6_rsp_data = rd_rsp_data[6];

  assign rd_req_valid[7] = rd7_req_valid & inputs_open;
  assign rd_req_addr[7] = rd7_req_addr & {ADDR_BITS{inputs_open}};
  assign rd_rsp_ready[7] = rd7_rsp_ready & inputs_open;
  assign rd7_req_ready = rd_req_ready[7];
  assign rd7_rsp_valid = rd_rsp_valid[7];
  assign rd7_rsp_data = rd_rsp_data[7];

  assign wr_valid[0] = wr0_valid & inputs_open;
  assign wr_addr[0] = wr0_addr & {ADDR_BITS{inputs_open}};
  assign wr_data[0] = wr0_data & {DATA_BITS{inputs_open}};
  assign wr0_ready = wr_ready[0];

  assign wr_valid[1] = wr1_valid & inputs_open;
  assign wr_addr[1] = wr1_addr & {ADDR_BITS{inputs_open}};
  assign wr_data[1] = wr1_data & {DATA_BITS{inputs_open}};
  assign wr1_ready = wr_ready[1];

  assign wr_valid[2] = wr2_valid & inputs_open;
  assign wr_addr[2] = wr2_addr & {ADDR_BITS{inputs_open}};
  assign wr_data[2] = wr2_data & {DATA_BITS{inputs_open}};
  assign wr2_ready = wr_ready[2];

  assign wr_valid[3] = wr3_valid & inputs_open;
  assign wr_addr[3] = wr3_addr & {ADDR_BITS{inputs_open}};
  assign wr_data[3] = wr3_data & {DATA_BITS{inputs_open}};
  assign wr3_ready = wr_ready[3];

  prf_datapath u_datapath (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .ready_enable(ready_enable),
    .rd_req_valid(rd_req_valid),
    .rd_req_addr(rd_req_addr),
    .rd_req_ready(rd_req_ready),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_ready(rd_rsp_ready),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .bank_rdp0_valid(bank_rdp0_valid),
    .bank_rdp0_entry(bank_rdp0_entry),
    .bank_rdp1_valid(bank_rdp1_valid),
    .bank_rdp1_entry(bank_rdp1_entry),
    .bank_rdp0_data(bank_rdp0_data),
    .bank_rdp1_data(bank_rdp1_data),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_entry(bank_wr_entry),
    .bank_wr_data(bank_wr_data),
    .barrier_mark(barrier_mark),
    .hold_young_reads(hold_young_reads),
    .hold_young_writes(hold_young_writes),
    .write_block(write_block),
    .wr_ready_block(wr_ready_block),
    .bank_write_withhold(bank_write_withhold),
    .older_reads_pending(older_reads_pending),
    .older_writes_pending(older_writes_pending),
    .write_granted_q(write_granted_q),
    .swapin_valid(swapin_valid),
    .swapin_entry(swapin_entry),
    .swapin_data(swapin_data)
  );

  // commands
  prf_cmd_unit u_cmd_unit (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .ready_enable(ready_enable),
    .cmd_valid(command_valid),
    .cmd_data(command_data),
    .cmd_ready(cmd_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(response_ready),
    .barrier_mark(barrier_mark),
    .hold_young_reads(hold_young_reads),
    .hold_young_writes(hold_young_writes),
    .write_block(write_block),
    .wr_ready_block(wr_ready_block),
    .bank_write_withhold(bank_write_withhold),
    .older_reads_pending(older_reads_pending),
    .older_writes_pending(older_writes_pending),
    .write_granted_q(write_granted_q),
    .mnt_ckpt(mnt_ckpt),
    .mnt_abort(mnt_abort),
    .mnt_spill_slot(mnt_spill_slot),
    .mnt_restore(mnt_restore),
    .mnt_swap_out(mnt_swap_out),
    .mnt_thread(mnt_thread),
    .mnt_restore_slot(mnt_restore_slot),
    .mnt_spill_busy(mnt_spill_busy),
    .mnt_restore_busy(mnt_restore_busy),
    .mnt_restore_wait(mnt_restore_wait),
    .swap_out_start(swap_out_start),
    .swap_in_start(swap_in_start),
    .swap_context(swap_context),
    .swap_thread(swap_thread),
    .swap_done(swap_done),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail({engine_bist_fail, bank_bist_fail})
  );

  // context swaps
  prf_swap_engine u_swap_engine (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .scan_en(scan_enable),
    .swap_out_start(swap_out_start),
    .swap_in_start(swap_in_start),
    .swap_context(swap_context),
    .swap_thread(swap_thread),
    .swap_done(swap_done),
    .bank_swap_valid(bank_swap_valid),
    .bank_swap_data(bank_swap_data),
    .swapin_valid(swapin_valid),
    .swapin_entry(swapin_entry),
    .swapin_data(swapin_data),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_fail(engine_bist_fail)
  );

  // memory bist
  prf_bist_ctrl u_bist_ctrl (
    .clk(clk_top),
    .rst_n(top_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect)
  );

  // banks
  prf_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .rdp0_valid(bank_rdp0_valid[0]),
    .rdp0_entry(bank_rdp0_entry[0]),
    .rdp0_data(bank_rdp0_data[0]),
    .rdp1_valid(bank_rdp1_valid[0]),
    .rdp1_entry(bank_rdp1_entry[0]),
    .rdp1_data(bank_rdp1_data[0]),
    .wr_valid(bank_wr_valid[0]),
    .wr_entry(bank_wr_entry[0]),
    .wr_data(bank_wr_data[0]),
    .mnt_ckpt(mnt_ckpt),
    .mnt_abort(mnt_abort),
    .mnt_spill_slot(mnt_spill_slot),
    .mnt_restore(mnt_restore),
    .mnt_swap_out(mnt_swap_out),
    .mnt_thread(mnt_thread),
    .mnt_restore_slot(mnt_restore_slot),
    .mnt_spill_busy(mnt_spill_busy[0]),
    .mnt_restore_busy(mnt_restore_busy[0]),
    .mnt_restore_wait(mnt_restore_wait[0]),
    .mnt_swap_valid(bank_swap_valid[0]),
    .mnt_swap_data(bank_swap_data[0]),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_fail(bank_bist_fail[0]),
    .scan_en(scan_enable),
    .scan_in(4'd0),
    .scan_out(bank_scan_out[0])
  );

  prf_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .rdp0_valid(bank_rdp0_valid[1]),
    .rdp0_entry(bank_rdp0_entry[1]),
    .rdp0_data(bank_rdp0_data[1]),
    .rdp1_valid(bank_rdp1_valid[1]),
    .rdp1_entry(bank_rdp1_entry[1]),
    .rdp1_data(bank_rdp1_data[1]),
    .wr_valid(bank_wr_valid[1]),
    .wr_entry(bank_wr_entry[1]),
    .wr_data(bank_wr_data[1]),
    .mnt_ckpt(mnt_ckpt),
    .mnt_abort(mnt_abort),
    .mnt_spill_slot(mnt_spill_slot),
    .mnt_restore(mnt_restore),
    .mnt_swap_out(mnt_swap_out),
    .mnt_thread(mnt_thread),
    .mnt_restore_slot(mnt_restore_slot),
    .mnt_spill_busy(mnt_spill_busy[1]),
    .mnt_restore_busy(mnt_restore_busy[1]),
    .mnt_restore_wait(mnt_restore_wait[1]),
    .mnt_swap_valid(bank_swap_valid[1]),
    .mnt_swap_data(bank_swap_data[1]),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_fail(bank_bist_fail[1]),
    .scan_en(scan_enable),
    .scan_in(4'd0),
    .scan_out(bank_scan_out[1])
  );

  prf_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .rdp0_valid(bank_rdp0_valid[2]),
    .rdp0_entry(bank_rdp0_entry[2]),
    .rdp0_data(bank_rdp0_data[2]),
    .rdp1_valid(bank_rdp1_valid[2]),
    .rdp1_entry(bank_rdp1_entry[2]),
    .rdp1_data(bank_rdp1_data[2]),
    .wr_valid(bank_wr_valid[2]),
    .wr_entry(bank_wr_entry[2]),
    .wr_data(bank_wr_data[2]),
    .mnt_ckpt(mnt_ckpt),
    .mnt_abort(mnt_abort),
    .mnt_spill_slot(mnt_spill_slot),
    .mnt_restore(mnt_restore),
    .mnt_swap_out(mnt_swap_out),
    .mnt_thread(mnt_thread),
    .mnt_restore_slot(mnt_restore_slot),
    .mnt_spill_busy(mnt_spill_busy[2]),
    .mnt_restore_busy(mnt_restore_busy[2]),
    .mnt_restore_wait(mnt_restore_wait[2]),
    .mnt_swap_valid(bank_swap_valid[2]),
    .mnt_swap_data(bank_swap_data[2]),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_fail(bank_bist_fail[2]),
    .scan_en(scan_enable),
    .scan_in(4'd0),
    .scan_out(bank_scan_out[2])
  );

  prf_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .rdp0_valid(bank_rdp0_valid[3]),
    .rdp0_entry(bank_rdp0_entry[3]),
    .rdp0_data(bank_rdp0_data[3]),
    .rdp1_valid(bank_rdp1_valid[3]),
    .rdp1_entry(bank_rdp1_entry[3]),
    .rdp1_data(bank_rdp1_data[3]),
    .wr_valid(bank_wr_valid[3]),
    .wr_entry(bank_wr_entry[3]),
    .wr_data(bank_wr_data[3]),
    .mnt_ckpt(mnt_ckpt),
    .mnt_abort(mnt_abort),
    .mnt_spill_slot(mnt_spill_slot),
    .mnt_restore(mnt_restore),
    .mnt_swap_out(mnt_swap_out),
    .mnt_thread(mnt_thread),
    .mnt_restore_slot(mnt_restore_slot),
    .mnt_spill_busy(mnt_spill_busy[3]),
    .mnt_restore_busy(mnt_restore_busy[3]),
    .mnt_restore_wait(mnt_restore_wait[3]),
    .mnt_swap_valid(bank_swap_valid[3]),
    .mnt_swap_data(bank_swap_data[3]),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_fail(bank_bist_fail[3]),
    .scan_en(scan_enable),
    .scan_in(4'd0),
    .scan_out(bank_scan_out[3])
  );

endmodule
