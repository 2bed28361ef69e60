module prf_bank_restore
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic restore,
  input logic thread,
  input logic [$clog2(SLOTS)-1:0] slot,
  input logic port_write,
  input logic [1:0][DATA_BITS-1:0] ram_data,
  output logic [1:0] ram_read,
  output logic [$clog2(SLOTS*ARCH_ENTRIES)-1:0] ram_address,
  output logic word_valid,
  output logic [ENTRY_BITS-1:0] word_entry,
  output logic [DATA_BITS-1:0] word_data,
  output logic busy
);

  localparam int INDEX_BITS = $clog2(ARCH_ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ARCH_ENTRIES - 1);

  logic restore_thread;
  logic [$clog2(SLOTS)-1:0] restore_slot;
  logic issuing;
  logic [INDEX_BITS-1:0] issue_index;
  logic ram_valid;
  logic [INDEX_BITS-1:0] ram_index;
  logic [INDEX_BITS-1:0] word_index;
  logic word_written;
  logic word_load;
  logic issue;

  // command capture
  always_ff @(posedge clk) begin
    if (restore) begin
      restore_thread <= thread;
      restore_slot <= slot;
    end
  end

  // flow through macro output and word register
  // the macro output register holds while its read enable is low, so it is the stage in front of the word register
  assign word_written = word_valid & ~port_write;
  assign word_load = ram_valid & (~word_valid | word_written);
  assign issue = issuing & (~ram_valid | word_load);

  assign ram_read[0] = issue & ~restore_thread;
  assign ram_read[1] = issue & restore_thread;
  assign ram_address = {restore_slot, issue_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= '0;
      ram_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (restore) begin
        issuing <= 1'b1;
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 1'b1;
        if (issue_index == LAST_INDEX)
          issuing <= 1'b0;
      end

      if (issue)
        ram_valid <= 1'b1;
      else if (word_load)
        ram_valid <= 1'b0;

      if (word_load)
        word_valid <= 1'b1;
      else if (word_written)
        word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      ram_index <= issue_index;
  end

  // word register
  always_ff @(posedge clk) begin
    if (word_load) begin
      word_index <= ram_index;
      word_data <= ram_data[restore_thread];
    end
  end

  assign word_entry = {restore_thread, (ENTRY_BITS - 1)'(word_index)};

  // busy until the cycle after the last word is written
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= restore | (busy & ~(word_written & (word_index == LAST_INDEX)));
  end

endmodule
