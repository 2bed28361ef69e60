module prf_read_arbiter
  import prf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [READ_PORTS-1:0] request,
  input  logic [READ_PORTS-1:0][ENTRY_BITS-1:0] entry,
  output logic [READ_PORTS-1:0] grant,
  output logic [READ_PORTS-1:0] grant_second,
  output logic rdp0_valid,
  output logic [ENTRY_BITS-1:0] rdp0_entry,
  output logic rdp1_valid,
  output logic [ENTRY_BITS-1:0] rdp1_entry
);

  // at least one and at least two bits set, as a balanced tree
  function automatic logic [1:0] count_to_two(logic [READ_PORTS-1:0] bits);
    logic [READ_PORTS-1:0] one;
    logic [READ_PORTS-1:0] two;
    one = bits;
    two = '0;
    for (int width = READ_PORTS; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
      if (width % 2 == 1) begin
        two[width/2] = two[width-1];
        one[width/2] = one[width-1];
      end
    end
    return {two[0], one[0]};
  endfunction

  // ports above the last granted one come first, then the rest, each in ascending order
  logic [READ_PORTS-1:0] upper;

  logic [READ_PORTS-1:0] one_ahead;
  logic [READ_PORTS-1:0] two_ahead;
  logic [READ_PORTS-1:0] grant_first;
  logic [READ_PORTS-1:0] last_grant;
  logic [READ_PORTS-1:0] upper_next;

  // requesters ahead of each port
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_port
    logic [READ_PORTS-1:0] ahead;

    for (genvar q = 0; q < READ_PORTS; q++) begin : g_other
      if (q < p) begin : g_below
        assign ahead[q] = request[q] & (upper[q] | ~upper[p]);
      end else if (q > p) begin : g_above
        assign ahead[q] = request[q] & upper[q] & ~upper[p];
      end else begin : g_self
        assign ahead[q] = 1'b0;
      end
    end

    assign {two_ahead[p], one_ahead[p]} = count_to_two(ahead);
  end

  assign grant_first = request & ~one_ahead;
  assign grant_second = request & one_ahead & ~two_ahead;
  assign grant = grant_first | grant_second;

  // bank read ports
  assign {rdp1_valid, rdp0_valid} = count_to_two(request);

  always_comb begin
    rdp0_entry = '0;
    rdp1_entry = '0;
    for (int p = 0; p < READ_PORTS; p++) begin
      rdp0_entry = rdp0_entry | ({ENTRY_BITS{grant_first[p]}} & entry[p]);
      rdp1_entry = rdp1_entry | ({ENTRY_BITS{grant_second[p]}} & entry[p]);
    end
  end

  // rotate past the last grant
  assign last_grant = rdp1_valid ? grant_second : grant_first;

  always_comb begin
    for (int q = 0; q < READ_PORTS; q++) begin
      upper_next[q] = |(last_grant & READ_PORTS'((1 << q) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
    end else if (rdp0_valid) begin
      upper <= upper_next;
    end
  end

endmodule
