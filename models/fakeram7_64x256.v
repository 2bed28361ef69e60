module fakeram7_64x256 (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [5:0] addr_in,
  input wire [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // fault hook for BIST runs
  // +ram_fault=INSTANCE:ADDRESS:BIT:VALUE forces one bit of every read of ADDRESS in a model whose
  // path names INSTANCE. Faults of other models may follow after commas.
  reg fault_on;
  reg [5:0] fault_address;
  reg [7:0] fault_bit;
  reg fault_value;

  // Netlists rename the levels above the model (\u_ckpt_ram0/u_regfile,
  // u_u_ckpt_ram0.u_regfile), so each '.'-separated part of INSTANCE must
  // appear in the path, in order, with '/' read as '.'.
  function automatic bit names(string path, string target);
    string text;
    string part;
    int from;
    text = "";
    part = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        text = {text, "."};
      else
        text = {text, path.substr(i, i)};
    from = 0;
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == ".") begin
        int found;
        found = -1;
        for (int j = from; j + part.len() <= text.len() && found < 0; j++)
          if (text.substr(j, j + part.len() - 1) == part)
            found = j;
        if (found < 0)
          return 1'b0;
        from = found + part.len();
        part = "";
      end else
        part = {part, target.substr(i, i)};
    end
    return 1'b1;
  endfunction

  initial begin : fault_hook
    string spec;
    string path;
    string field [4];
    int count;
    fault_on = 1'b0;
    fault_address = 6'd0;
    fault_bit = 8'd0;
    fault_value = 1'b0;
    if ($value$plusargs("ram_fault=%s", spec)) begin
      path = $sformatf("%m");
      count = 0;
      for (int i = 0; i <= spec.len(); i++) begin
        if (i == spec.len() || spec[i] == ",") begin
          if (count == 3 && field[0].len() > 0 && names(path, field[0]) && !fault_on) begin
            fault_on = 1'b1;
            fault_address = field[1].atoi();
            fault_bit = field[2].atoi();
            fault_value = field[3].atoi();
          end
          count = 0;
          for (int f = 0; f < 4; f++)
            field[f] = "";
        end else if (spec[i] == ":") begin
          if (count < 3)
            count++;
        end else
          field[count] = {field[count], spec.substr(i, i)};
      end
    end
  end

  // single port: a write leaves rd_out unchanged, a read loads it
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_address)
        rd_out[fault_bit] <= fault_value;
    end
  end

endmodule
