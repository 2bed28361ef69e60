module prf_write_path
  import prf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_enable,
  input  logic [WRITE_PORTS-1:0] wr_valid,
  input  logic [WRITE_PORTS-1:0][ADDR_BITS-1:0] wr_addr,
  input  logic [WRITE_PORTS-1:0][DATA_BITS-1:0] wr_data,
  output logic [WRITE_PORTS-1:0] wr_ready,
  output logic [BANKS-1:0] bank_wr_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] bank_wr_entry,
  output logic [BANKS-1:0][DATA_BITS-1:0] bank_wr_data,
  input  logic barrier_mark,
  input  logic hold_young_writes,
  input  logic write_block,
  input  logic wr_ready_block,
  input  logic [BANKS-1:0] bank_write_withhold,
  output logic older_writes_pending,
  output logic write_granted_q,
  input  logic swapin_valid,
  input  logic [ENTRY_BITS-1:0] swapin_entry,
  input  logic [BANKS*DATA_BITS-1:0] swapin_data,
  output logic [WRITE_PORTS-1:0] write_pending,
  output logic [WRITE_PORTS-1:0][ADDR_BITS-1:0] write_pending_addr,
  output logic [WRITE_PORTS-1:0] write_grant,
  input  logic [READ_PORTS-1:0] read_pending,
  input  logic [READ_PORTS-1:0][ADDR_BITS-1:0] read_pending_addr,
  input  logic [READ_PORTS-1:0] read_grant
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [WRITE_PORTS-1:0] accept;
  logic [WRITE_PORTS-1:0] eligible;
  logic [WRITE_PORTS-1:0] held_older;
  logic [WRITE_PORTS-1:0][BANKS-1:0] held_bank;
  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0] held_entry;
  logic [WRITE_PORTS-1:0][DATA_BITS-1:0] held_data;
  logic [WRITE_PORTS-1:0][WRITE_PORTS-1:0] older_than;
  logic [BANKS-1:0][WRITE_PORTS-1:0] bank_grant;

  for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_port
    logic valid;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
    logic [BANKS-1:0] bank_select;
    logic [READ_PORTS-1:0] wait_read;
    logic [READ_PORTS-1:0] wait_at_accept;
    logic [READ_PORTS-1:0] wait_next;
    logic waiting;
    logic older;
    logic [BANKS-1:0] granted_by;

    // acceptance
    assign wr_ready[w] = (~valid | write_grant[w]) & ready_enable & ~wr_ready_block;
    assign accept[w] = wr_valid[w] & wr_ready[w];

    // a write waits for every older read of its register still held at the read inputs
    for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
      assign wait_at_accept[p] = read_pending[p]
                               & ~read_grant[p]
                               & (read_pending_addr[p] == wr_addr[w]);
    end

    assign wait_next = accept[w] ? wait_at_accept : wait_read & ~read_grant;

    // input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        wait_read <= '0;
        waiting <= 1'b0;
        older <= 1'b0;
      end else begin
        valid <= accept[w] | (valid & ~write_grant[w]);
        wait_read <= wait_next;
        waiting <= |wait_next;
        if (barrier_mark) begin
          older <= valid & ~write_grant[w];
        end else begin
          older <= older & ~write_grant[w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept[w]) begin
        addr <= wr_addr[w];
        data <= wr_data[w];
        bank_select <= BANKS'(1) << wr_addr[w][BANK_BITS-1:0];
      end
    end

    assign write_pending[w] = valid;
    assign write_pending_addr[w] = addr;
    assign held_older[w] = older;
    assign held_bank[w] = bank_select;
    assign held_entry[w] = addr[ADDR_BITS-1:BANK_BITS];
    assign held_data[w] = data;

    assign eligible[w] = valid & ~waiting & (older | ~hold_young_writes);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign granted_by[b] = bank_grant[b][w];
    end

    assign write_grant[w] = |granted_by;
  end

  assign older_writes_pending = |held_older;

  // age matrix, the lower port older within one cycle
  for (genvar first = 0; first < WRITE_PORTS; first++) begin : g_first
    assign older_than[first][first] = 1'b0;

    for (genvar second = first + 1; second < WRITE_PORTS; second++) begin : g_second
      logic first_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_older <= 1'b0;
        end else if (accept[second]) begin
          first_older <= 1'b1;
        end else if (accept[first]) begin
          first_older <= 1'b0;
        end
      end

      assign older_than[second][first] = first_older;
      assign older_than[first][second] = ~first_older;
    end
  end

  // oldest eligible write of each bank, swap-in words first
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_open;
    logic [WRITE_PORTS-1:0] request;
    logic [WRITE_PORTS-1:0] grant;
    logic [ENTRY_BITS-1:0] entry;
    logic [DATA_BITS-1:0] data;

    // the bank enable is applied after the age pick to shorten the wr_ready path.
    // it closes every request of the bank alike, so the pick is unchanged.
    assign bank_open = ~write_block & ~swapin_valid & ~bank_write_withhold[b];

    for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_port
      assign request[w] = eligible[w] & held_bank[w][b];
      assign grant[w] = bank_open & request[w] & ~|(request & older_than[w]);
    end

    always_comb begin
      entry = '0;
      data = '0;
      for (int w = 0; w < WRITE_PORTS; w++) begin
        entry = entry | ({ENTRY_BITS{grant[w]}} & held_entry[w]);
        data = data | ({DATA_BITS{grant[w]}} & held_data[w]);
      end
    end

    assign bank_grant[b] = grant;
    assign bank_wr_valid[b] = swapin_valid | (|grant);
    assign bank_wr_entry[b] = swapin_valid ? swapin_entry : entry;
    assign bank_wr_data[b] = swapin_valid ? swapin_data[b*DATA_BITS +: DATA_BITS] : data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_granted_q <= 1'b0;
    end else begin
      write_granted_q <= |write_grant;
    end
  end

endmodule
