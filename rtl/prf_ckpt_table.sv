module prf_ckpt_table
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic checkpoint,
  input logic restore,
  input logic release_slots,
  input logic swap_out,
  input logic swap_in,
  input logic configure,
  input logic thread,
  input logic [2:0] slot,
  input logic [3:0] context_index,
  input logic [7:0] argument,
  output logic [1:0][SLOTS-1:0] slot_valid,
  output logic [1:0][2:0] newest,
  output logic [1:0] shadow_valid,
  output logic [CONTEXTS-1:0] parked,
  output logic foreground
);

  logic [2:0] next_slot;

  assign next_slot = newest[thread] + 3'd1;

  // per-thread slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      newest <= {3'd7, 3'd7};
      shadow_valid <= '0;
    end else if (checkpoint) begin
      slot_valid[thread][next_slot] <= 1'b1;
      newest[thread] <= next_slot;
      shadow_valid[thread] <= 1'b1;
    end else if (restore) begin
      if (slot != newest[thread]) begin
        shadow_valid[thread] <= 1'b0;
      end
    end else if (release_slots) begin
      slot_valid[thread] <= slot_valid[thread] & ~argument;
    end else if (swap_in) begin
      slot_valid[thread] <= '0;
      shadow_valid[thread] <= 1'b0;
    end
  end

  // parked contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= '0;
    end else if (swap_out) begin
      parked[context_index] <= 1'b1;
    end else if (swap_in) begin
      parked[context_index] <= 1'b0;
    end
  end

  // restore priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      foreground <= 1'b0;
    end else if (configure) begin
      foreground <= argument[0];
    end
  end

endmodule
