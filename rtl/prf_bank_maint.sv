module prf_bank_maint
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [1:0] checkpoint,
  input logic swap_out,
  input logic thread,
  input logic [$clog2(SLOTS)-1:0] spill_slot,
  input logic [2*ARCH_ENTRIES-1:0][DATA_BITS-1:0] arch_active,
  input logic [2*ARCH_ENTRIES-1:0][DATA_BITS-1:0] arch_shadow,
  input logic [2*ARCH_ENTRIES-1:0] arch_select,
  output logic [DATA_BITS-1:0] read_data,
  output logic swap_valid,
  output logic [1:0] spill_write,
  output logic [$clog2(SLOTS*ARCH_ENTRIES)-1:0] spill_address,
  output logic spill_busy
);

  localparam int INDEX_BITS = $clog2(ARCH_ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ARCH_ENTRIES - 1);

  logic spill_mode;
  logic engine_thread;
  logic [$clog2(SLOTS)-1:0] slot;
  logic start;
  logic reading;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [2*ARCH_ENTRIES-1:0][DATA_BITS-1:0] value;
  logic last_write;

  // command capture
  // with both checkpoint bits set, both threads take the flash copy and only thread 1 spills
  always_ff @(posedge clk) begin
    if (|checkpoint) begin
      spill_mode <= 1'b1;
      engine_thread <= checkpoint[1];
      slot <= spill_slot;
    end else if (swap_out) begin
      spill_mode <= 1'b0;
      engine_thread <= thread;
    end
  end

  // read sequence
  // reads start one cycle after the command register, once the flash copy has landed in the shadows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      reading <= 1'b0;
      read_index <= '0;
    end else begin
      start <= |checkpoint | swap_out;
      if (start) begin
        reading <= 1'b1;
        read_index <= '0;
      end else if (reading) begin
        read_index <= read_index + 1'b1;
        if (read_index == LAST_INDEX)
          reading <= 1'b0;
      end
    end
  end

  // maintenance read multiplexer
  // a spill reads the shadow, a swap-out the live value
  for (genvar index = 0; index < 2 * ARCH_ENTRIES; index++) begin : g_value
    assign value[index] = (spill_mode | arch_select[index]) ? arch_shadow[index] : arch_active[index];
  end

  always_ff @(posedge clk) begin
    if (reading)
      read_data <= value[{engine_thread, read_index}];
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_valid <= 1'b0;
      spill_write <= '0;
    end else begin
      swap_valid <= reading & ~spill_mode;
      spill_write[0] <= reading & spill_mode & ~engine_thread;
      spill_write[1] <= reading & spill_mode & engine_thread;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= read_index;
  end

  assign spill_address = {slot, write_index};

  // busy is set from the pins, not the command register, so it rises in the cycle after the command
  assign last_write = |spill_write & (write_index == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n)
      spill_busy <= 1'b0;
    else
      spill_busy <= |checkpoint | (spill_busy & ~last_write);
  end

endmodule
