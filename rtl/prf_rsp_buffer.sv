module prf_rsp_buffer
  import prf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [DATA_BITS-1:0] push_data,
  output logic rsp_valid,
  output logic [DATA_BITS-1:0] rsp_data,
  input  logic rsp_ready
);

  localparam int POINTER_BITS = $clog2(RSP_BUFFER_DEPTH);
  localparam int FILL_BITS = $clog2(RSP_BUFFER_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(RSP_BUFFER_DEPTH - 1);

  logic [RSP_BUFFER_DEPTH-1:0][DATA_BITS-1:0] queue;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [FILL_BITS-1:0] fill;

  logic output_free;
  logic queue_empty;
  logic load_from_queue;
  logic load_from_push;
  logic enqueue;

  assign output_free = ~rsp_valid | rsp_ready;
  assign queue_empty = fill == '0;
  assign load_from_queue = output_free & ~queue_empty;
  assign load_from_push = output_free & queue_empty & push;
  assign enqueue = push & ~load_from_push;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (output_free) begin
      rsp_valid <= ~queue_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      rsp_data <= queue[head];
    end else if (load_from_push) begin
      rsp_data <= push_data;
    end
  end

  // queue behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (load_from_queue) begin
        head <= (head == LAST_SLOT) ? '0 : head + 1'b1;
      end
      if (enqueue) begin
        tail <= (tail == LAST_SLOT) ? '0 : tail + 1'b1;
      end
      fill <= fill + FILL_BITS'(enqueue) - FILL_BITS'(load_from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[tail] <= push_data;
    end
  end

endmodule
