flat-1: flat timing across the hierarchy
=========================================

``make TOP_TILE_STAGE=final check-flat-timing`` on the block of top-route-3 with the tile of
tile-route-2. The script links both levels' final netlists into one design of 166,761 cells, reads the
block's parasitics and each tile copy's with ``read_spef -path``, all from the sign-off runs'
extraction, and times each mode at SS and FF in a session of its own. All eight sessions passed, in
45 s together, four at a time on one thread each.

===========================  ===========================  ===========================
figure                       SS                           FF
===========================  ===========================  ===========================
setup WNS, func, capture,    +52.5 ps (``eng2_in_tdata``  +270.9 ps
mbist                        into tile 2)
setup WNS, shift             +591.4 ps                    +782.4 ps
hold WNS, every mode         +30.6 ps                     +9.8 ps (inside tile 6)
hold across a tile pin       +87.4 ps (tile 0's spill     +37.4 ps (tile 5 to tile 6's
                             port into bank 0)            link)
insertion, block pin to the  380.2 ps (limit 595)         219.7 ps
latest flop or macro pin
insertion inside a tile      200.9 to 204.9 ps (350)      
skew between flops, block    40.6 ps (limit 100)          22.0 ps
skew inside a tile           13.8 ps (limit 80)           13.3 ps
SRAM clock lead              56.0 to 68.9 ps ahead of the
                             mean flop (aim 65)
unannotated nets             0.04% (the AHB bits that are
                             never read, and tie cells)
===========================  ===========================  ===========================

The skew is taken between flops, each at the midpoint of its early and late arrival, and the SRAM clock
pins are left out of it, since the flow clocks them ahead of the flops on purpose for the macros' 50 ps
of hold. Counted as sinks, they would add their lead to the block's skew. Inside a tile the skew is
lower than the tile's own figure (50.5 ps in tile-route-2), which takes the spread of early and late
arrivals with derates.

The worst hold at FF lies inside tile 6, at +9.8 ps against +9.4 ps in the tile's own run, so the block
does not cost the tile hold margin there. Across the tile pins the worst hold is +37.4 ps at FF, on the
ring link between tiles 5 and 6, which the tiles' link budgets of plus and minus 20 ps cover.

Before this run the script timed the older block of signoff-top-1 and found 45 read warnings from a
netlist that gave each port's name to its buffer's output, and block skew of 109 ps once the SRAM pins
counted as sinks. The first is mended in the flow (signoff-top-1), and the second led to the definition
above. The script is seen to fail on a bad input: with tile 3's parasitics left out, 8.10% of this
block's nets are unannotated and the session fails (``make check-flat-timing-bad``).
