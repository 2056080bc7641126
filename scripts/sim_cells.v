// Sequential cells of the kit as nonblocking models for zero-delay netlist simulation.
`timescale 1ns / 10ps

// The kit's own models build these cells from UDP tables, whose outputs change in the same scheduling
// region as the clock. With no delays, a flop later in a chain or on a gated clock can then take its
// neighbour's new value, and in Verilator a tile's scan chain measured about half its length. These
// models update with nonblocking assignments, so every flop and clock gate sees the values from before
// the edge. Their functions follow the kit's tables, and an unknown reset or set gives an unknown output.

`define CHECK_SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CHECK_FLOP(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define CHECK_LATCH(name, open_level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK === open_level) Q <= D; else if (CLK !== !open_level) Q <= 1'bx; \
endmodule

`define CHECK_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_q; \
  always @(CLK or ENA or SE) if (CLK === 1'b0) enable_q <= ENA | SE; \
  assign GCLK = CLK & enable_q; \
endmodule

`define CHECK_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (RESETN === 1'b0) QN <= SETN === 1'b0 ? 1'b0 : 1'b1; \
    else if (SETN === 1'b0) QN <= 1'b0; \
    else if (RESETN !== 1'b1 || SETN !== 1'b1) QN <= 1'bx; \
    else QN <= ~D; \
endmodule

// RVT
`CHECK_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`CHECK_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`CHECK_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`CHECK_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`CHECK_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`CHECK_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`CHECK_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`CHECK_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
`CHECK_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`CHECK_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`CHECK_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`CHECK_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`CHECK_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`CHECK_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`CHECK_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`CHECK_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`CHECK_LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`CHECK_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`CHECK_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`CHECK_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`CHECK_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CHECK_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CHECK_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CHECK_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CHECK_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CHECK_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)

// LVT
`CHECK_SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`CHECK_SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`CHECK_SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`CHECK_SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`CHECK_SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`CHECK_SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`CHECK_SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`CHECK_SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)
`CHECK_FLOP(DFFHQNx1_ASAP7_75t_L, posedge)
`CHECK_FLOP(DFFHQNx2_ASAP7_75t_L, posedge)
`CHECK_FLOP(DFFHQNx3_ASAP7_75t_L, posedge)
`CHECK_FLOP(DFFLQNx1_ASAP7_75t_L, negedge)
`CHECK_FLOP(DFFLQNx2_ASAP7_75t_L, negedge)
`CHECK_FLOP(DFFLQNx3_ASAP7_75t_L, negedge)
`CHECK_LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`CHECK_LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`CHECK_LATCH(DLLx3_ASAP7_75t_L, 1'b0)
`CHECK_LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`CHECK_LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`CHECK_LATCH(DHLx3_ASAP7_75t_L, 1'b1)
`CHECK_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CHECK_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CHECK_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CHECK_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CHECK_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CHECK_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
