module prf_datapath
  import prf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_enable,
  input  logic [7:0] rd_req_valid,
  input  logic [7:0][6:0] rd_req_addr,
  output logic [7:0] rd_req_ready,
  output logic [7:0] rd_rsp_valid,
  output logic [7:0][63:0] rd_rsp_data,
  input  logic [7:0] rd_rsp_ready,
  input  logic [3:0] wr_valid,
  input  logic [3:0][6:0] wr_addr,
  input  logic [3:0][63:0] wr_data,
  output logic [3:0] wr_ready,
  output logic [3:0] bank_rdp0_valid,
  output logic [3:0][4:0] bank_rdp0_entry,
  output logic [3:0] bank_rdp1_valid,
  output logic [3:0][4:0] bank_rdp1_entry,
  input  logic [3:0][63:0] bank_rdp0_data,
  input  logic [3:0][63:0] bank_rdp1_data,
  output logic [3:0] bank_wr_valid,
  output logic [3:0][4:0] bank_wr_entry,
  output logic [3:0][63:0] bank_wr_data,
  input  logic barrier_mark,
  input  logic hold_young_reads,
  input  logic hold_young_writes,
  input  logic write_block,
  input  logic wr_ready_block,
  input  logic [3:0] bank_write_withhold,
  output logic older_reads_pending,
  output logic older_writes_pending,
  output logic write_granted_q,
  input  logic swapin_valid,
  input  logic [4:0] swapin_entry,
  input  logic [255:0] swapin_data
);

  logic [READ_PORTS-1:0] read_pending;
  logic [READ_PORTS-1:0][ADDR_BITS-1:0] read_pending_addr;
  logic [READ_PORTS-1:0] read_grant;
  logic [WRITE_PORTS-1:0] write_pending;
  logic [WRITE_PORTS-1:0][ADDR_BITS-1:0] write_pending_addr;
  logic [WRITE_PORTS-1:0] write_grant;

  prf_read_path u_read_path (
    .clk(clk),
    .rst_n(rst_n),
    .ready_enable(ready_enable),
    .rd_req_valid(rd_req_valid),
    .rd_req_addr(rd_req_addr),
    .rd_req_ready(rd_req_ready),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_ready(rd_rsp_ready),
    .bank_rdp0_valid(bank_rdp0_valid),
    .bank_rdp0_entry(bank_rdp0_entry),
    .bank_rdp1_valid(bank_rdp1_valid),
    .bank_rdp1_entry(bank_rdp1_entry),
    .bank_rdp0_data(bank_rdp0_data),
    .bank_rdp1_data(bank_rdp1_data),
    .barrier_mark(barrier_mark),
    .hold_young_reads(hold_young_reads),
    .older_reads_pending(older_reads_pending),
    .read_pending(read_pending),
    .read_pending_addr(read_pending_addr),
    .read_grant(read_grant),
    .write_pending(write_pending),
    .write_pending_addr(write_pending_addr),
    .write_grant(write_grant)
  );

  prf_write_path u_write_path (
    .clk(clk),
    .rst_n(rst_n),
    .ready_enable(ready_enable),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_entry(bank_wr_entry),
    .bank_wr_data(bank_wr_data),
    .barrier_mark(barrier_mark),
    .hold_young_writes(hold_young_writes),
    .write_block(write_block),
    .wr_ready_block(wr_ready_block),
    .bank_write_withhold(bank_write_withhold),
    .older_writes_pending(older_writes_pending),
    .write_granted_q(write_granted_q),
    .swapin_valid(swapin_valid),
    .swapin_entry(swapin_entry),
    .swapin_data(swapin_data),
    .write_pending(write_pending),
    .write_pending_addr(write_pending_addr),
    .write_grant(write_grant),
    .read_pending(read_pending),
    .read_pending_addr(read_pending_addr),
    .read_grant(read_grant)
  );

endmodule
