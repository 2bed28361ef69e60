// Sequential cells of the ASAP7 kit for the scan shift simulation, written
// from the functions in the kit's Liberty (ff, latch, clock gate). The kit's
// own Verilog models evaluate about a dozen primitives a flop on every input
// change and run the simulation about twice as long.
//
// Every flop and latch output changes 50 ps after its clock or data. Clock
// buffers have no delay, so without it a flop behind more buffers than its
// neighbour would take the neighbour's new value in the same time step.
`timescale 1ns / 10ps

`define SCAN_CELL_DELAY 0.05

`define FLOP(name, out, edge_kind, next) \
module name (out, D, CLK); \
  output out; \
  input D, CLK; \
  reg state; \
  always @(edge_kind CLK) state <= next; \
  assign #(`SCAN_CELL_DELAY) out = state; \
endmodule

`define SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  reg state; \
  always @(edge_kind CLK) state <= !(SE ? SI : D); \
  assign #(`SCAN_CELL_DELAY) QN = state; \
endmodule

`define LATCH(name, open) \
module name (Q, D, CLK); \
  output Q; \
  input D, CLK; \
  reg state; \
  always @(CLK or D) if (open) state = D; \
  assign #(`SCAN_CELL_DELAY) Q = state; \
endmodule

// latch_posedge_precontrol: the enable passes while CLK is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R, QN, posedge, !D)
`FLOP(DFFHQNx2_ASAP7_75t_R, QN, posedge, !D)
`FLOP(DFFHQNx3_ASAP7_75t_R, QN, posedge, !D)
`FLOP(DFFHQx4_ASAP7_75t_R, Q, posedge, D)
`FLOP(DFFLQNx1_ASAP7_75t_R, QN, negedge, !D)
`FLOP(DFFLQNx2_ASAP7_75t_R, QN, negedge, !D)
`FLOP(DFFLQNx3_ASAP7_75t_R, QN, negedge, !D)
`FLOP(DFFLQx4_ASAP7_75t_R, Q, negedge, D)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`LATCH(DHLx1_ASAP7_75t_R, CLK)
`LATCH(DHLx2_ASAP7_75t_R, CLK)
`LATCH(DHLx3_ASAP7_75t_R, CLK)
`LATCH(DLLx1_ASAP7_75t_R, !CLK)
`LATCH(DLLx2_ASAP7_75t_R, !CLK)
`LATCH(DLLx3_ASAP7_75t_R, !CLK)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
