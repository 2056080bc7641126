tile-synth-1: tile size against SLOT_DEPTH
==========================================

We synthesized ``ring_tile`` with the project's synthesis script (SS corner, LVT and RVT, registers
kept, 943 ps) at the three depths below, from the RTL of commit "Add the RTL of the ring stop and of the
block". Depth 7 is the flow's own run (``make flow-synth``); depths 4 and 6 ran the same script with
``SYNTH_PARAMETERS=SLOT_DEPTH=N``.

=============  ======  =========  ==========
SLOT_DEPTH     cells   registers  area (um2)
=============  ======  =========  ==========
4              10,242  4,712      1,883
6              11,294  5,277      2,105
7              11,708  5,561      2,207
=============  ======  =========  ==========

The plan estimated 24,000 cells a tile (5,400 scan flops and 19,000 other cells). Depth 7 comes nearest,
so it is the RTL's default, and the throughput at depths 4 and 7 stays to be measured.

The tile is still about half the estimate, and we neither pad it nor cut its function. The reasons:

- The register count is as planned (5,561 against 5,400). The difference is in the other cells, 6,147
  against 19,000.
- The wide registers (slot-buffer entries, injection and egress entries, spill and refill registers) load
  through clock gates, one per 64 bits, so they need no hold multiplexer: about 4,000 fewer cells.
- The link leg is an AND-OR of one-hot selects from duplicated select registers, mapped to complex AND-OR
  cells, and needs no decoded multiplexer tree.
- Header bits 255, 251:249 and 248 and the token fields bypass the link leg.

The top's own logic came out at 17,583 cells against the estimate of 17,000.

What was not run: a depth sweep of timing (only depth 7 was placed, in place-2).
