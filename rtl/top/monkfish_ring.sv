// Record ring of one compute chiplet: eight stops, spill banks and test access. Each bank holds its
// records in two fakeram_256x128 macros. The ports and the body are shared with monkfish_ring_wide.
module monkfish_ring #(
  parameter bit WIDE_BANKS = 1'b0   // 0: two 256 x 128 macros a bank; 1: one 256 x 256 macro a bank
) (
`include "monkfish_ring_ports.svh"
);

`include "monkfish_ring_body.svh"

endmodule
