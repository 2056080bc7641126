flat-2: flat timing on the signed-off levels
=============================================

``make TOP_TILE_STAGE=final check-flat-timing`` on the outputs of signoff-top-4 and signoff-3: the
block's and the tile's final netlists, linked into one design of 170,249 cells, with the block's
parasitics and each tile copy's read by ``read_spef -path``. All eight sessions passed, in 36 s
together, four at a time on one thread each. flat-1 had timed the block of top-route-3, before the
grid's fixes.

===========================  ===========================  ===========================
figure                       SS                           FF
===========================  ===========================  ===========================
setup WNS, func, capture,    +48.1 ps (``eng3_in_tdata``  +274.7 ps
mbist                        into tile 3)
setup WNS, shift             +578.2 ps                    +773.1 ps
hold WNS, every mode         +30.6 ps                     +9.8 ps (inside tile 3)
hold across a tile pin       +84.1 ps                     +30.9 ps (tile 5 to tile 6's
                                                          link)
insertion, block pin to the  401.2 ps (limit 595)         254.3 ps
latest flop or macro pin
insertion inside a tile      200.0 to 202.6 ps (350)      116.4 to 119.0 ps
skew between flops, block    49.6 ps (limit 100)          42.4 ps
skew inside a tile           13.8 ps (limit 80)           13.3 ps
SRAM clock lead              30.9 to 73.9 ps ahead of the
                             mean flop (aim 65)
unannotated nets             0.03%
===========================  ===========================  ===========================

The skew is taken between flops, each at the midpoint of its early and late arrival, and the SRAM clock
pins are left out of it, as flat-1 explains. One macro's clock pin leads by only 30.9 ps; the macros'
timing passes in sign-off, on a typical-only view. The worst hold at FF, +9.8 ps, lies inside a tile,
as in the tile's own run (+8.6 ps in signoff-3), so the block costs the tile no hold margin.
