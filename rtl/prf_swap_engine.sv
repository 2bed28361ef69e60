module prf_swap_engine (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic swap_out_start,
  input logic swap_in_start,
  input logic [3:0] swap_context,
  input logic swap_thread,
  output logic swap_done,
  input logic [3:0] bank_swap_valid,
  input logic [3:0][63:0] bank_swap_data,
  output logic swapin_valid,
  output logic [4:0] swapin_entry,
  output logic [255:0] swapin_data,
  input logic bist_en,
  input logic bist_clear,
  input logic bist_we,
  input logic bist_re,
  input logic [5:0] bist_addr,
  input logic bist_wdata,
  input logic bist_expect,
  output logic [1:0] bist_fail
);

  import prf_pkg::*;

  localparam int WORD_BITS = BANKS * DATA_BITS;

  logic out_active;
  logic in_active;
  logic direction_in;
  logic [3:0] context_q;
  logic thread_q;
  logic [2:0] word_count;
  logic word_arrived;
  logic port_load;

  logic [BANKS-1:0] arrival_valid;
  logic [BANKS-1:0][DATA_BITS-1:0] band_data;

  logic [1:0] port_enable;
  logic port_write;
  logic [2:0] port_word;
  logic [BANKS-1:0][DATA_BITS-1:0] port_data;

  logic read_return;
  logic [2:0] read_return_word;
  logic data_valid;
  logic [2:0] data_word;
  logic last_landing;

  logic bist_select;
  logic bist_clear_q;
  logic bist_we_q;
  logic bist_re_q;
  logic [5:0] bist_addr_q;
  logic bist_wdata_q;
  logic bist_expect_q;
  logic compare_valid;
  logic compare_expect;
  logic [1:0] mismatch;

  logic [1:0] ram_enable;
  logic ram_write;
  logic [5:0] ram_address;
  logic [WORD_BITS-1:0] ram_write_data;
  logic [1:0][WORD_BITS-1:0] ram_read_data;

  // operation control
  assign word_arrived = out_active & (&arrival_valid);
  assign port_load = word_arrived | in_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      in_active <= 1'b0;
      direction_in <= 1'b0;
    end else if (swap_out_start) begin
      out_active <= 1'b1;
      direction_in <= 1'b0;
    end else if (swap_in_start) begin
      in_active <= 1'b1;
      direction_in <= 1'b1;
    end else if (port_load && word_count == 3'd7) begin
      out_active <= 1'b0;
      in_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_q <= '0;
      thread_q <= 1'b0;
      word_count <= '0;
    end else if (swap_out_start || swap_in_start) begin
      context_q <= swap_context;
      thread_q <= swap_thread;
      word_count <= '0;
    end else if (port_load) begin
      word_count <= word_count + 3'd1;
    end
  end

  // band register
  // The band register and the port register each carry swap-out words toward
  // the macros and swap-in words away from them, because the two never overlap.
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= '0;
    else
      arrival_valid <= bank_swap_valid & {BANKS{out_active}};
  end

  always_ff @(posedge clk) begin
    if (direction_in) begin
      if (data_valid)
        band_data <= port_data;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_swap_valid[bank])
          band_data[bank] <= bank_swap_data[bank];
      end
    end
  end

  // macro port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
    end else begin
      port_enable[0] <= port_load & ~context_q[3];
      port_enable[1] <= port_load & context_q[3];
      port_write <= word_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load)
      port_word <= word_count;
  end

  always_ff @(posedge clk) begin
    if (word_arrived)
      port_data <= band_data;
    else if (read_return)
      port_data <= ram_read_data[context_q[3]];
  end

  // swap-in return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_return <= (|port_enable) & ~port_write;
      data_valid <= read_return;
    end
  end

  always_ff @(posedge clk) begin
    read_return_word <= port_word;
    data_word <= read_return_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapin_valid <= 1'b0;
      swapin_entry <= '0;
    end else begin
      swapin_valid <= data_valid;
      if (data_valid)
        swapin_entry <= {thread_q, 1'b0, data_word};
    end
  end

  assign swapin_data = band_data;

  // completion
  // A swap-in word lands in its bank two cycles after swapin_valid, so done
  // waits for that rather than for the last word to leave the engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_landing <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      last_landing <= swapin_valid && swapin_entry[2:0] == 3'd7;
      swap_done <= last_landing || (port_write && port_word == 3'd7);
    end
  end

  // bist inputs
  // bist_select is the BIST select of the context macros, set to 1 by case
  // analysis in the bist mode and left free in func.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      bist_select <= bist_en;
      bist_clear_q <= bist_clear;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      compare_valid <= bist_select & bist_re_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
    compare_expect <= bist_expect_q;
  end

  // macros
  assign ram_enable[0] = bist_select ? (bist_we_q | bist_re_q) : port_enable[0];
  assign ram_enable[1] = bist_select ? (bist_we_q | bist_re_q) : port_enable[1];
  assign ram_write = bist_select ? bist_we_q : port_write;
  assign ram_address = bist_select ? bist_addr_q : {context_q[2:0], port_word};
  assign ram_write_data = bist_select ? {WORD_BITS{bist_wdata_q}} : port_data;

  prf_ctx_ram u_ctx_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[0]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[0])
  );

  prf_ctx_ram u_ctx_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[1]),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data[1])
  );

  // bist compare
  // A mismatch at the edge of a clear is kept, as in the banks, because its
  // read was issued before the clear.
  for (genvar macro = 0; macro < 2; macro++) begin : gen_compare
    assign mismatch[macro] = compare_valid & (ram_read_data[macro] != {WORD_BITS{compare_expect}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= '0;
    else
      bist_fail <= (bist_fail & ~{2{bist_clear_q}}) | mismatch;
  end

endmodule
