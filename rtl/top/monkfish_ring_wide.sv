// Record ring of one compute chiplet on the wider SRAM macro: the ports, function and queue capacity of
// monkfish_ring, with each bank's records held whole in one fakeram7_256x256. The ports and the body are
// monkfish_ring's.
module monkfish_ring_wide #(
  parameter bit WIDE_BANKS = 1'b1   // 0: two 256 x 128 macros a bank; 1: one 256 x 256 macro a bank
) (
`include "monkfish_ring_ports.svh"
);

`include "monkfish_ring_body.svh"

endmodule
