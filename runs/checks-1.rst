checks-1: our own checks on the final netlists and databases
=============================================================

``make TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final chains check-cell-shares
check-ir-shift checks`` on the routed tile of tile-route-2 and the routed block of its final flow (the
layout of signoff-top-4). The netlists are written from the final databases without taps and fill.

=============================  =====================================================  ======
check                          result                                                 verdict
=============================  =====================================================  ======
scan chain hand-off            tile: 4 chains of 1,390 to 1,391 cells, 0.07% apart;   PASS
                               block: 32 chains of 1,597 to 1,599, 0.13% apart, 34
                               lockup latches, every scan flop on a chain
scan shift simulation          every chain of the tile (5,561 flops) and of the       PASS
                               block (51,128 flops through the tiles) shifts its
                               pattern with the expected parity
MBIST through the TAP          5,239 ring cycles, every macro passing                 PASS
four-state reset simulation   no control output unknown from 40.0 to 430.8 ns       PASS
throughput                     100.00% at ``SLOT_DEPTH`` 4 and 7                      PASS
SLVT share                     0% of cells at both levels (limit 32%)                 PASS
hold buffers, cell area        tile 6.23%, block 2.83% of its own cells (under 8%)    PASS
IR drop in scan shift, TT      tile 0.051% VDD, 0.067% VSS (limit 0.6%); block        PASS
                               0.300% VDD, 0.282% VSS (limit 1.8%); together 0.35%
=============================  =====================================================  ======

Each check was also run on its bad input and refused it (``make signoff-own-bad``): a tile with one
scan input cut (chains), a tile chain that skips its first flop (scan shift), macro 5 replaced by a copy
of the model with a stuck bit (MBIST), the cell that drives ``ahb_hresp`` with an open input (reset X),
an injection queue that drops tready for a cycle after every transfer (throughput), a tile with SLVT
swapped in and a hold limit of 1% (shares), a tile held to a twentieth of its limit and a block fed at
one point a rail (IR in shift), and a block with one tile's parasitics left out (flat timing). The throughput and MBIST simulations run in Verilator, the reset check in the
four-state simulator.

The shift drop comes from every register toggling in each 10 ns cycle, the worst pattern, not from the
scan shift simulation's activity. It counts each macro at 4 mW and each tile at its own shift power, and
leaves out dynamic drop.
