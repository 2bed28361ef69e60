module prf_cmd_unit
  import prf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ready_enable,
  input logic cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input logic [31:0] cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic cmd_ready,
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  input logic rsp_ready,
  output logic barrier_mark,
  output logic hold_young_reads,
  output logic hold_young_writes,
  output logic write_block,
  output logic wr_ready_block,
  output logic [3:0] bank_write_withhold,
  input logic older_reads_pending,
  input logic older_writes_pending,
  input logic write_granted_q,
  output logic [1:0] mnt_ckpt,
  output logic [1:0] mnt_abort,
  output logic [2:0] mnt_spill_slot,
  output logic mnt_restore,
  output logic mnt_swap_out,
  output logic mnt_thread,
  output logic [2:0] mnt_restore_slot,
  input logic [3:0] mnt_spill_busy,
  input logic [3:0] mnt_restore_busy,
  input logic [3:0] mnt_restore_wait,
  output logic swap_out_start,
  output logic swap_in_start,
  output logic [3:0] swap_context,
  output logic swap_thread,
  input logic swap_done,
  output logic bist_start,
  input logic bist_busy,
  input logic bist_done,
  input logic [9:0] bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    RESPOND,
    BARRIER_WAIT,
    RESTORE_DRAIN,
    RESTORE_RUN,
    SWAP_DRAIN,
    SWAP_RUN,
    BIST_LAUNCH,
    BIST_RUN
  } state_t;

  state_t state;
  state_t state_next;

  logic accept;
  logic accept_open;
  logic [3:0] offered_opcode;
  logic offered_thread;
  logic [3:0] offered_index;
  logic [3:0] offered_status;

  logic [3:0] opcode;
  logic thread;
  logic [3:0] index;
  logic [7:0] argument;
  logic [3:0] status;

  logic [1:0][SLOTS-1:0] slot_valid;
  logic [1:0][2:0] newest;
  logic [1:0] shadow_valid;
  logic [CONTEXTS-1:0] parked;
  logic foreground;
  logic [2:0] checkpoint_slot;

  logic writes_landed;
  logic barrier_clear;
  logic [1:0] restore_settle;
  logic swap_done_q;
  logic bist_done_q;
  logic finish;
  logic succeeded;
  logic rsp_valid_next;
  logic [23:0] result;
  logic [23:0] status_word;
  logic [9:0] bist_pass;

  // acceptance
  assign accept = cmd_valid & cmd_ready;
  assign offered_opcode = cmd_data[31:28];
  assign offered_thread = cmd_data[24];
  assign offered_index = cmd_data[19:16];

  always_comb begin
    unique case (offered_opcode)
      OP_CHECKPOINT, OP_ABORT, OP_RESTORE, OP_SWAP_OUT, OP_SWAP_IN: barrier_mark = accept;
      default: barrier_mark = 1'b0;
    endcase
  end

  // checks against the table, made while the command is offered
  always_comb begin
    offered_status = ST_OK;
    unique case (offered_opcode)
      OP_NOP, OP_CHECKPOINT, OP_RELEASE, OP_SWAP_OUT, OP_CONFIG: offered_status = ST_OK;
      OP_ABORT: begin
        if (!shadow_valid[offered_thread]) begin
          offered_status = ST_NO_SHADOW;
        end
      end
      OP_RESTORE: begin
        if (!slot_valid[offered_thread][offered_index[2:0]]) begin
          offered_status = ST_EMPTY_SLOT;
        end
      end
      OP_SWAP_IN: begin
        if (!parked[offered_index]) begin
          offered_status = ST_EMPTY_CONTEXT;
        end
      end
      OP_BIST_START: begin
        if ((|slot_valid) || (|parked)) begin
          offered_status = ST_BIST_REFUSED;
        end
      end
      OP_STATUS: begin
        if (cmd_data[7:2] != 6'd0) begin
          offered_status = ST_BAD_SELECT;
        end
      end
      default: offered_status = ST_BAD_OPCODE;
    endcase
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode <= OP_NOP;
      thread <= 1'b0;
      index <= '0;
      argument <= '0;
      status <= ST_OK;
    end else if (accept) begin
      opcode <= offered_opcode;
      thread <= offered_thread;
      index <= offered_index;
      argument <= cmd_data[7:0];
      status <= offered_status;
    end
  end

  // sequencing
  assign writes_landed = !older_writes_pending && !write_granted_q;
  assign barrier_clear = writes_landed && !older_reads_pending;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (accept) begin
          if (offered_status != ST_OK) begin
            state_next = RESPOND;
          end else begin
            unique case (offered_opcode)
              OP_CHECKPOINT, OP_ABORT: state_next = BARRIER_WAIT;
              OP_RESTORE: state_next = RESTORE_DRAIN;
              OP_SWAP_OUT, OP_SWAP_IN: state_next = SWAP_DRAIN;
              OP_BIST_START: state_next = BIST_LAUNCH;
              default: state_next = RESPOND;
            endcase
          end
        end
      end
      RESPOND: state_next = IDLE;
      BARRIER_WAIT: begin
        if (barrier_clear) begin
          state_next = RESPOND;
        end
      end
      RESTORE_DRAIN: begin
        if (writes_landed) begin
          state_next = RESTORE_RUN;
        end
      end
      SWAP_DRAIN: begin
        if (writes_landed) begin
          state_next = SWAP_RUN;
        end
      end
      RESTORE_RUN, SWAP_RUN, BIST_RUN: begin
        if (finish) begin
          state_next = IDLE;
        end
      end
      BIST_LAUNCH: state_next = BIST_RUN;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // bank maintenance and swap engine
  assign checkpoint_slot = newest[thread] + 3'd1;

  always_comb begin
    mnt_ckpt = '0;
    mnt_abort = '0;
    if (state == BARRIER_WAIT && barrier_clear) begin
      mnt_ckpt[thread] = (opcode == OP_CHECKPOINT);
      mnt_abort[thread] = (opcode == OP_ABORT);
    end
  end

  assign mnt_spill_slot = checkpoint_slot;
  assign mnt_restore = (state == RESTORE_DRAIN) && writes_landed;
  assign mnt_swap_out = (state == SWAP_DRAIN) && writes_landed && (opcode == OP_SWAP_OUT);
  assign mnt_thread = thread;
  assign mnt_restore_slot = index[2:0];
  assign swap_out_start = mnt_swap_out;
  assign swap_in_start = (state == SWAP_DRAIN) && writes_landed && (opcode == OP_SWAP_IN);
  assign swap_context = index;
  assign swap_thread = thread;
  assign bist_start = (state == BIST_LAUNCH);

  // request holds
  // registered from the next state, because they gate the datapath's grants and wrN_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_young_reads <= 1'b0;
      hold_young_writes <= 1'b0;
      write_block <= 1'b0;
      wr_ready_block <= 1'b0;
    end else begin
      hold_young_reads <= (state_next == BARRIER_WAIT);
      hold_young_writes <= (state_next == BARRIER_WAIT) || (state_next == RESTORE_DRAIN) || (state_next == SWAP_DRAIN);
      write_block <= (state_next == SWAP_RUN) || ((state_next == RESTORE_RUN) && foreground);
      wr_ready_block <= (state_next == SWAP_DRAIN) || (state_next == SWAP_RUN)
                     || (((state_next == RESTORE_DRAIN) || (state_next == RESTORE_RUN)) && foreground);
    end
  end

  // background restore, withhold one write cycle per long wait
  localparam int WAIT_COUNT_BITS = $clog2(RESTORE_WAIT_LIMIT);
  localparam logic [WAIT_COUNT_BITS-1:0] WAIT_COUNT_LAST = WAIT_COUNT_BITS'(RESTORE_WAIT_LIMIT - 1);

  for (genvar b = 0; b < BANKS; b++) begin : g_wait_count
    logic [WAIT_COUNT_BITS-1:0] wait_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
        bank_write_withhold[b] <= 1'b0;
      end else begin
        bank_write_withhold[b] <= mnt_restore_wait[b] && (wait_count == WAIT_COUNT_LAST);
        if (!mnt_restore_wait[b] || wait_count == WAIT_COUNT_LAST) begin
          wait_count <= '0;
        end else begin
          wait_count <= wait_count + 1'b1;
        end
      end
    end
  end

  // completion
  // mnt_restore_busy is a bank register that may rise one or two cycles after mnt_restore,
  // so it is ignored for two cycles after the restore is presented
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_settle <= '0;
      swap_done_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      if (mnt_restore) begin
        restore_settle <= 2'd2;
      end else if (restore_settle != 2'd0) begin
        restore_settle <= restore_settle - 2'd1;
      end
      swap_done_q <= swap_done;
      bist_done_q <= bist_done;
    end
  end

  always_comb begin
    unique case (state)
      RESPOND: finish = 1'b1;
      RESTORE_RUN: finish = (restore_settle == 2'd0) && !(|mnt_restore_busy);
      SWAP_RUN: finish = swap_done && !swap_done_q;
      BIST_RUN: finish = bist_done && !bist_done_q;
      default: finish = 1'b0;
    endcase
  end

  assign succeeded = finish && (status == ST_OK);

  prf_ckpt_table u_ckpt_table (
    .clk(clk),
    .rst_n(rst_n),
    .checkpoint(succeeded && opcode == OP_CHECKPOINT),
    .restore(succeeded && opcode == OP_RESTORE),
    .release_slots(succeeded && opcode == OP_RELEASE),
    .swap_out(succeeded && opcode == OP_SWAP_OUT),
    .swap_in(succeeded && opcode == OP_SWAP_IN),
    .configure(succeeded && opcode == OP_CONFIG),
    .thread(thread),
    .slot(index[2:0]),
    .context_index(index),
    .argument(argument),
    .slot_valid(slot_valid),
    .newest(newest),
    .shadow_valid(shadow_valid),
    .parked(parked),
    .foreground(foreground)
  );

  // response data
  assign bist_pass = {10{bist_done}} & ~bist_fail;

  always_comb begin
    unique case (argument[1:0])
      SEL_BIST: status_word = {2'd0, bist_pass, bist_busy, bist_done, bist_fail};
      SEL_THREAD0: status_word = {12'd0, shadow_valid[0], newest[0], slot_valid[0]};
      SEL_THREAD1: status_word = {12'd0, shadow_valid[1], newest[1], slot_valid[1]};
      SEL_CONTEXTS: status_word = {7'd0, foreground, parked};
    endcase
  end

  always_comb begin
    result = '0;
    if (status == ST_OK) begin
      unique case (opcode)
        OP_CHECKPOINT: result = {20'd0, slot_valid[thread][checkpoint_slot], checkpoint_slot};
        OP_SWAP_OUT: result = {23'd0, parked[index]};
        OP_BIST_START: result = {14'd0, bist_fail};
        OP_STATUS: result = status_word;
        default: result = '0;
      endcase
    end
  end

  // response register
  assign rsp_valid_next = finish || (rsp_valid && !rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= rsp_valid_next;
      if (finish) begin
        rsp_data <= {opcode, status, result};
      end
    end
  end

  // command ready
  // registered, so that cmd_ready depends on neither cmd_data nor rsp_ready in its own cycle.
  // the banks raise mnt_spill_busy by the second cycle after mnt_ckpt, before the checkpoint's
  // response can have been taken, so the spill needs no extra guard here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
    end else begin
      accept_open <= (state_next == IDLE) && !rsp_valid_next && !(|mnt_spill_busy) && !bist_busy;
    end
  end

  assign cmd_ready = ready_enable && accept_open;

endmodule
