release-1: make signoff from a fresh clone
===========================================

``make signoff SIGNOFF_WHOLE_JOBS=8`` in a fresh clone of main at the commit "Record the block's passing
sign-off, and flat timing on the signed-off levels", with an empty build folder. It built both levels
from the RTL to GDS, the block's ECO included, ran the whole sign-off on the tile and then on the block,
and our own checks with their bad inputs. It took 72 minutes on this machine.

::

    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults
    SCAN PASS 4 chains, 5561 flops
    SCAN PASS 32 chains, 51128 flops
    MBIST PASS 5239 ring cycles
    RESETX PASS
    throughput: SLOT_DEPTH 4, throughput_pct 100.00, BENCH PASS, exit 0
    throughput: SLOT_DEPTH 7, throughput_pct 100.00, BENCH PASS, exit 0
    flat: func SS PASS                  (and the other seven sessions)

The block's record check passed against runs/signoff.csv from signoff-top-4, so the rebuilt layout gives
the same figures within 2%. The chains, cell shares and drop in scan shift gave checks-1's figures.

One step failed: the scan shift check's bad input could not be made, because its generator looked for a
flop that ``scan_in[0]`` feeds directly, and the final tile has a port buffer there. make therefore
ended with an error. Every other bad input was refused, as each must be. The generator now leaves out
the first flop whose output feeds another's scan input, and the check refuses that tile on the final
netlist too (``make CHECK_TILE_STAGE=final check-scan-shift-bad``: the chains hold 5,560 flops, the
netlist 5,561).
