// Load-enabled model of the clock-gated register, for the formal proofs only.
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

  // The kit's clock gate passes a clock edge only while its enable or test enable is high, so each
  // group of bits behaves as a register with a load enable.
  always_ff @(posedge clk)
    if (load | scan_en)
      q <= d;

endmodule
