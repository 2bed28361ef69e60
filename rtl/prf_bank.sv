module prf_bank
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic rdp0_valid,
  input logic [ENTRY_BITS-1:0] rdp0_entry,
  output logic [DATA_BITS-1:0] rdp0_data,
  input logic rdp1_valid,
  input logic [ENTRY_BITS-1:0] rdp1_entry,
  output logic [DATA_BITS-1:0] rdp1_data,

  input logic wr_valid,
  input logic [ENTRY_BITS-1:0] wr_entry,
  input logic [DATA_BITS-1:0] wr_data,

  input logic [1:0] mnt_ckpt,
  input logic [1:0] mnt_abort,
  input logic [$clog2(SLOTS)-1:0] mnt_spill_slot,
  input logic mnt_restore,
  input logic mnt_swap_out,
  input logic mnt_thread,
  input logic [$clog2(SLOTS)-1:0] mnt_restore_slot,
  output logic mnt_spill_busy,
  output logic mnt_restore_busy,
  output logic mnt_restore_wait,
  output logic mnt_swap_valid,
  output logic [DATA_BITS-1:0] mnt_swap_data,

  input logic bist_en,
  input logic bist_clear,
  input logic bist_we,
  input logic bist_re,
  input logic [$clog2(SLOTS*ARCH_ENTRIES)-1:0] bist_addr,
  input logic bist_wdata,
  input logic bist_expect,
  output logic [1:0] bist_fail,

  input logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int INDEX_SPACE = 2 ** ENTRY_BITS;
  localparam int THREAD_SPACE = INDEX_SPACE / 2;
  localparam int RAM_ADDRESS_BITS = $clog2(SLOTS * ARCH_ENTRIES);

  logic [1:0] read_valid;
  logic [1:0][ENTRY_BITS-1:0] read_entry;
  logic write_request;
  logic [ENTRY_BITS-1:0] write_request_entry;
  logic [DATA_BITS-1:0] write_request_data;
  logic [1:0] checkpoint;
  logic [1:0] abort;

  logic write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [DATA_BITS-1:0] write_data;

  logic [INDEX_SPACE-1:0][DATA_BITS-1:0] active;
  logic [INDEX_SPACE-1:0][DATA_BITS-1:0] shadow;
  logic [INDEX_SPACE-1:0] select;
  logic [INDEX_SPACE-1:0][DATA_BITS-1:0] live;
  logic [2*ARCH_ENTRIES-1:0][DATA_BITS-1:0] arch_active;
  logic [2*ARCH_ENTRIES-1:0][DATA_BITS-1:0] arch_shadow;
  logic [2*ARCH_ENTRIES-1:0] arch_select;

  logic restore_word_valid;
  logic [ENTRY_BITS-1:0] restore_word_entry;
  logic [DATA_BITS-1:0] restore_word_data;
  logic [1:0] restore_read;
  logic [RAM_ADDRESS_BITS-1:0] restore_address;
  logic [1:0] spill_write;
  logic [RAM_ADDRESS_BITS-1:0] spill_address;

  logic bist_active;
  logic bist_write;
  logic bist_read;
  logic [RAM_ADDRESS_BITS-1:0] bist_address;
  logic bist_data;

  logic [1:0] ram_read_enable;
  logic [RAM_ADDRESS_BITS-1:0] ram_read_address;
  logic [1:0][DATA_BITS-1:0] ram_read_data;
  logic [1:0] ram_write_enable;
  logic [RAM_ADDRESS_BITS-1:0] ram_write_address;
  logic [DATA_BITS-1:0] ram_write_data;

  // input registers
  always_ff @(posedge clk) begin
    read_valid <= {rdp1_valid, rdp0_valid};
    read_entry <= {rdp1_entry, rdp0_entry};
    write_request <= wr_valid;
    write_request_entry <= wr_entry;
    write_request_data <= wr_data;
    checkpoint <= mnt_ckpt;
    abort <= mnt_abort;
  end

  // write stage
  // a registered write takes the cycle, a waiting restore word takes any other
  assign write_valid = write_request | restore_word_valid;
  assign write_entry = write_request ? write_request_entry : restore_word_entry;
  assign write_data = write_request ? write_request_data : restore_word_data;

  // entry array
  // the index space is always 32, so absent entries (ENTRIES below 32) read as zero and drop their writes
  for (genvar address = 0; address < INDEX_SPACE; address++) begin : g_entry
    localparam int THREAD = address / THREAD_SPACE;

    if (address % THREAD_SPACE < THREAD_ENTRIES) begin : g_present
      prf_bank_entry u_entry (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_enable(write_valid && write_entry == ENTRY_BITS'(address)),
        .write_data(write_data),
        .checkpoint_enable(checkpoint[THREAD]),
        .abort_enable(abort[THREAD]),
        .active(active[address]),
        .shadow(shadow[address]),
        .select(select[address])
      );
    end else begin : g_absent
      assign active[address] = '0;
      assign shadow[address] = '0;
      assign select[address] = 1'b0;
    end

    assign live[address] = select[address] ? shadow[address] : active[address];
  end

  // read ports
  // The indexed read live[read_entry], feeding registers on a gated clock,
  // mapped to 3,800 more cells in the bank than this AND-OR of the decoded
  // entry.
  logic [1:0][DATA_BITS-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int port = 0; port < 2; port++)
      for (int entry = 0; entry < INDEX_SPACE; entry++)
        read_word[port] |= {DATA_BITS{read_entry[port] == ENTRY_BITS'(entry)}} & live[entry];
  end

  always_ff @(posedge clk) begin
    if (read_valid[0])
      rdp0_data <= read_word[0];
  end

  always_ff @(posedge clk) begin
    if (read_valid[1])
      rdp1_data <= read_word[1];
  end

  // spill and swap-out
  for (genvar index = 0; index < 2 * ARCH_ENTRIES; index++) begin : g_arch
    localparam int ADDRESS = (index / ARCH_ENTRIES) * THREAD_SPACE + index % ARCH_ENTRIES;

    assign arch_active[index] = active[ADDRESS];
    assign arch_shadow[index] = shadow[ADDRESS];
    assign arch_select[index] = select[ADDRESS];
  end

  prf_bank_maint u_maint (
    .clk(clk),
    .rst_n(rst_n),
    .checkpoint(mnt_ckpt),
    .swap_out(mnt_swap_out),
    .thread(mnt_thread),
    .spill_slot(mnt_spill_slot),
    .arch_active(arch_active),
    .arch_shadow(arch_shadow),
    .arch_select(arch_select),
    .read_data(mnt_swap_data),
    .swap_valid(mnt_swap_valid),
    .spill_write(spill_write),
    .spill_address(spill_address),
    .spill_busy(mnt_spill_busy)
  );

  // restore
  prf_bank_restore u_restore (
    .clk(clk),
    .rst_n(rst_n),
    .restore(mnt_restore),
    .thread(mnt_thread),
    .slot(mnt_restore_slot),
    .port_write(write_request),
    .ram_data(ram_read_data),
    .ram_read(restore_read),
    .ram_address(restore_address),
    .word_valid(restore_word_valid),
    .word_entry(restore_word_entry),
    .word_data(restore_word_data),
    .busy(mnt_restore_busy)
  );

  assign mnt_restore_wait = restore_word_valid;

  // bist
  prf_bank_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .ram_data(ram_read_data),
    .active(bist_active),
    .write(bist_write),
    .read(bist_read),
    .address(bist_address),
    .data(bist_data),
    .fail(bist_fail)
  );

  // checkpoint macros
  assign ram_read_enable = bist_active ? {2{bist_read}} : restore_read;
  assign ram_read_address = bist_active ? bist_address : restore_address;
  assign ram_write_enable = bist_active ? {2{bist_write}} : spill_write;
  assign ram_write_address = bist_active ? bist_address : spill_address;
  assign ram_write_data = bist_active ? {DATA_BITS{bist_data}} : mnt_swap_data;

  prf_ckpt_ram u_ckpt_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(ram_read_enable[0]),
    .read_address(ram_read_address),
    .read_data(ram_read_data[0]),
    .write_enable(ram_write_enable[0]),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .write_mask({DATA_BITS{1'b1}})
  );

  prf_ckpt_ram u_ckpt_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(ram_read_enable[1]),
    .read_address(ram_read_address),
    .read_data(ram_read_data[1]),
    .write_enable(ram_write_enable[1]),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .write_mask({DATA_BITS{1'b1}})
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
