module prf_read_path
  import prf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_enable,
  input  logic [READ_PORTS-1:0] rd_req_valid,
  input  logic [READ_PORTS-1:0][ADDR_BITS-1:0] rd_req_addr,
  output logic [READ_PORTS-1:0] rd_req_ready,
  output logic [READ_PORTS-1:0] rd_rsp_valid,
  output logic [READ_PORTS-1:0][DATA_BITS-1:0] rd_rsp_data,
  input  logic [READ_PORTS-1:0] rd_rsp_ready,
  output logic [BANKS-1:0] bank_rdp0_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] bank_rdp0_entry,
  output logic [BANKS-1:0] bank_rdp1_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] bank_rdp1_entry,
  input  logic [BANKS-1:0][DATA_BITS-1:0] bank_rdp0_data,
  input  logic [BANKS-1:0][DATA_BITS-1:0] bank_rdp1_data,
  input  logic barrier_mark,
  input  logic hold_young_reads,
  output logic older_reads_pending,
  output logic [READ_PORTS-1:0] read_pending,
  output logic [READ_PORTS-1:0][ADDR_BITS-1:0] read_pending_addr,
  output logic [READ_PORTS-1:0] read_grant,
  input  logic [WRITE_PORTS-1:0] write_pending,
  input  logic [WRITE_PORTS-1:0][ADDR_BITS-1:0] write_pending_addr,
  input  logic [WRITE_PORTS-1:0] write_grant
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int OUTSTANDING_LIMIT = RSP_BUFFER_DEPTH + 1;
  localparam int COUNT_BITS = $clog2(OUTSTANDING_LIMIT + 1);

  logic [READ_PORTS-1:0] held_older;
  logic [READ_PORTS-1:0][ENTRY_BITS-1:0] held_entry;
  logic [BANKS-1:0][READ_PORTS-1:0] bank_request;
  logic [BANKS-1:0][READ_PORTS-1:0] bank_grant;
  logic [BANKS-1:0][READ_PORTS-1:0] bank_grant_second;

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_port
    logic accept;
    logic valid;
    logic [ADDR_BITS-1:0] addr;
    logic [BANKS-1:0] bank_select;
    logic [WRITE_PORTS-1:0] wait_write;
    logic [WRITE_PORTS-1:0] wait_at_accept;
    logic [WRITE_PORTS-1:0] wait_next;
    logic waiting;
    logic older;
    logic eligible;
    logic [BANKS-1:0] granted_by;
    logic [BANKS-1:0] second_by;
    logic second;
    logic reading_valid;
    logic [BANK_BITS-1:0] reading_bank;
    logic reading_second;
    logic return_valid;
    logic [BANK_BITS-1:0] return_bank;
    logic return_second;
    logic [DATA_BITS-1:0] return_data;
    logic [COUNT_BITS-1:0] outstanding;
    logic taken;

    // acceptance
    assign rd_req_ready[p] = (~valid | read_grant[p])
                           & (outstanding < COUNT_BITS'(OUTSTANDING_LIMIT))
                           & ready_enable;
    assign accept = rd_req_valid[p] & rd_req_ready[p];

    // a read waits for every older write to its register still held at the write inputs
    for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_write
      assign wait_at_accept[w] = write_pending[w]
                               & ~write_grant[w]
                               & (write_pending_addr[w] == rd_req_addr[p]);
    end

    assign wait_next = accept ? wait_at_accept : wait_write & ~write_grant;

    // input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        wait_write <= '0;
        waiting <= 1'b0;
        older <= 1'b0;
      end else begin
        valid <= accept | (valid & ~read_grant[p]);
        wait_write <= wait_next;
        waiting <= |wait_next;
        if (barrier_mark) begin
          older <= valid & ~read_grant[p];
        end else begin
          older <= older & ~read_grant[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        addr <= rd_req_addr[p];
        bank_select <= BANKS'(1) << rd_req_addr[p][BANK_BITS-1:0];
      end
    end

    assign held_older[p] = older;
    assign read_pending[p] = valid;
    assign read_pending_addr[p] = addr;
    assign held_entry[p] = addr[ADDR_BITS-1:BANK_BITS];

    // bank requests and grants
    assign eligible = valid & ~waiting & (older | ~hold_young_reads);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_request[b][p] = eligible & bank_select[b];
      assign granted_by[b] = bank_grant[b][p];
      assign second_by[b] = bank_grant_second[b][p];
    end

    assign read_grant[p] = |granted_by;
    assign second = |second_by;

    // grant tag, following the read through the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading_valid <= 1'b0;
        return_valid <= 1'b0;
      end else begin
        reading_valid <= read_grant[p];
        return_valid <= reading_valid;
      end
    end

    always_ff @(posedge clk) begin
      reading_bank <= addr[BANK_BITS-1:0];
      reading_second <= second;
      return_bank <= reading_bank;
      return_second <= reading_second;
    end

    // read data crossbar
    assign return_data = return_second ? bank_rdp1_data[return_bank] : bank_rdp0_data[return_bank];

    prf_rsp_buffer u_rsp_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(return_valid),
      .push_data(return_data),
      .rsp_valid(rd_rsp_valid[p]),
      .rsp_data(rd_rsp_data[p]),
      .rsp_ready(rd_rsp_ready[p])
    );

    // reads from acceptance until the response is taken
    assign taken = rd_rsp_valid[p] & rd_rsp_ready[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + COUNT_BITS'(accept) - COUNT_BITS'(taken);
      end
    end
  end

  assign older_reads_pending = |held_older;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    prf_read_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_request[b]),
      .entry(held_entry),
      .grant(bank_grant[b]),
      .grant_second(bank_grant_second[b]),
      .rdp0_valid(bank_rdp0_valid[b]),
      .rdp0_entry(bank_rdp0_entry[b]),
      .rdp1_valid(bank_rdp1_valid[b]),
      .rdp1_entry(bank_rdp1_entry[b])
    );
  end

endmodule
