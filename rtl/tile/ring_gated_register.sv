// Wide register that loads through clock gates instead of hold multiplexers.
module ring_gated_register #(
  parameter int WIDTH      = 251,
  parameter int GATE_WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    localparam int LOW = g * GATE_WIDTH;
    localparam int HIGH = (LOW + GATE_WIDTH < WIDTH ? LOW + GATE_WIDTH : WIDTH) - 1;

    logic             gated_clk;
    logic [HIGH:LOW]  bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      bits <= d[HIGH:LOW];

    assign q[HIGH:LOW] = bits;
  end

endmodule
