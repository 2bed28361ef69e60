module prf_bist_ctrl (
  input logic clk,
  input logic rst_n,
  input logic start,
  output logic busy,
  output logic done,
  output logic bist_en,
  output logic bist_clear,
  output logic bist_we,
  output logic bist_re,
  output logic [5:0] bist_addr,
  output logic bist_wdata,
  output logic bist_expect
);

  // The last compare sets a bank fail bit two cycles after it leaves here.
  // Done waits six, which leaves room for one more pipeline stage and a top
  // register on the fail bits.
  localparam int DRAIN_CYCLES = 6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic running;
  logic draining;
  logic [2:0] drain_count;
  logic [2:0] element;
  logic [5:0] address;
  logic write_half;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic issue_read;
  logic address_done;
  logic last_address;
  logic next_element_down;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element >= 3'd3;
  assign next_element_down = element >= 3'd2;

  assign issue_read = element_reads & ~write_half;
  assign address_done = ~(issue_read & element_writes);
  assign last_address = element_down ? address == 6'd0 : address == 6'd63;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      write_half <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      element <= '0;
      address <= '0;
      write_half <= 1'b0;
    end else if (running) begin
      write_half <= ~address_done;
      if (address_done) begin
        if (!last_address) begin
          address <= element_down ? address - 6'd1 : address + 6'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_element_down ? 6'd63 : 6'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'(DRAIN_CYCLES - 1))
        draining <= 1'b0;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      bist_en <= 1'b1;
      done <= 1'b0;
    end else if (draining && drain_count == 3'(DRAIN_CYCLES - 1)) begin
      bist_en <= 1'b0;
      done <= 1'b1;
    end
  end

  assign busy = bist_en;

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_clear <= start;
      bist_we <= running & ~start & ~issue_read;
      bist_re <= running & ~start & issue_read;
      bist_addr <= address;
      bist_wdata <= element[0];
      bist_expect <= ~element[0];
    end
  end

endmodule
