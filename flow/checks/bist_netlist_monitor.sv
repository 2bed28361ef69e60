module bist_netlist_monitor (
  input logic clk,
  input logic cmd_valid,
  input logic [31:0] cmd_data,
  input logic cmd_ready,
  input logic rsp_valid,
  input logic [31:0] rsp_data,
  input logic rsp_ready,
  input logic test_mode,
  input logic scan_en,
  input logic [15:0] scan_in
);

  localparam logic [3:0] BIST_START = 4'h8;
  localparam logic [3:0] STATUS_READ = 4'h9;

  int unsigned cycle = 0;
  int unsigned accepted = 0;
  int unsigned presented = 0;
  logic [31:0] command = '0;
  bit shown = 0;
  bit after_bist = 0;
  int unsigned scan_cycles = 0;

  function automatic string macro_name(int macro);
    if (macro >= 8)
      return $sformatf("u_ctx_ram%0d", macro - 8);
    return $sformatf("u_bank%0d.u_ckpt_ram%0d", macro / 2, macro % 2);
  endfunction

  function automatic string macro_list(logic [9:0] bits);
    string text = "";
    for (int macro = 0; macro < 10; macro++)
      if (bits[macro])
        text = {text, text.len() > 0 ? " " : "", macro_name(macro)};
    return text.len() > 0 ? text : "none";
  endfunction

  // Sample at the falling edge, where the bench's inputs and the block's
  // outputs have settled.
  always @(negedge clk) begin
    cycle++;
    if (test_mode !== 1'b0 || scan_en !== 1'b0 || scan_in !== '0)
      scan_cycles++;
    if (rsp_valid && !shown) begin
      shown = 1;
      presented = cycle;
    end
    if (rsp_valid && rsp_ready) begin
      if (command[31:28] == BIST_START && rsp_data[27:24] != 4'h0)
        $display("bist_netlist: BIST start answered %08h", rsp_data);
      else if (command[31:28] == BIST_START) begin
        $display("bist_netlist: BIST response %08h after %0d cycles, failed %s", rsp_data, presented - accepted,
                 macro_list(rsp_data[9:0]));
        after_bist = 1;
      end else if (after_bist && command[31:28] == STATUS_READ && command[7:0] == 8'd0) begin
        $display("bist_netlist: status %06h, done %b, busy %b, failed %s, passed %0d of 10", rsp_data[23:0], rsp_data[10],
                 rsp_data[11], macro_list(rsp_data[9:0]), $countones(rsp_data[21:12]));
        after_bist = 0;
      end
      shown = 0;
    end
    if (cmd_valid && cmd_ready) begin
      command = cmd_data;
      accepted = cycle;
    end
  end

  final $display("bist_netlist: scan inputs not low in %0d of %0d cycles", scan_cycles, cycle);

endmodule

bind prf_tb bist_netlist_monitor u_bist_netlist_monitor (
  .clk(clk),
  .cmd_valid(cmd_valid),
  .cmd_data(cmd_data),
  .cmd_ready(cmd_ready),
  .rsp_valid(rsp_valid),
  .rsp_data(rsp_data),
  .rsp_ready(rsp_ready),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in)
);
