flat-3: skew over every ring_clk sink, and the SRAM clock lead cut to 35 ps
==========================================================================

The flat timing check took skew between flops only, and left the SRAM clock pins out, since they are
clocked ahead on purpose. A macro clock pin is a register's clock pin too, so the check now judges the
spread of every ``ring_clk`` sink of the block, macros included, beside the flop-only figure, both
against the 100 ps of the specification. Each sink is taken at the midpoint of its early and late
arrival.

On the signed-off block of signoff-top-4, the new figure failed at SS::

    flat: func SS block skew over every sink: 108.9 ps, u_bank2.u_sram_hi.u_macro/clk at 264.5 ps to
          u_bank0.expect_q[1]$_DFF_P_/CLK at 373.3 ps (limit 100 ps) FAIL
    flat: func FF block skew over every sink: 76.1 ps ... PASS

The macros were aimed 65 ps ahead of the mean flop, and landed up to 17.5 ps either side of that aim.
The lead was there for hold into the macros, but the macros' paths had far more than that lead to
spare. In a session on the routed block, in func, the worst macro inputs had +88.2 ps of setup at SS
and +31.0 ps of hold at FF, and the macro outputs +666.2 ps of setup. The FF lead is about 0.6 of the
SS one, so taking 30 ps off the aim leaves the macro inputs about 18 ps of hold at FF before repair.
We set ``sram_clock_lead`` to 35 ps and routed the block again.

At 35 ps every macro landed within 3.9 ps of its aim, and the routed block improved as well:

===============================  ===========================  ===========================
figure                           lead 65 ps (signoff-top-4)   lead 35 ps (signoff-top-5)
===============================  ===========================  ===========================
skew over every sink, SS / FF    108.9 / 76.1 ps              62.8 / 39.9 ps
skew between flops, SS / FF      49.6 / 42.4 ps               42.2 / 28.7 ps
macro lead, SS                   30.9 to 73.9 ps              20.3 to 33.7 ps
macro lead, FF                   17.7 to 47.2 ps              17.6 to 23.5 ps
insertion to the latest sink     401.2 / 254.3 ps             391.3 / 239.5 ps
insertion inside a tile          200.0 to 202.6 ps (SS)       199.7 to 202.6 ps (SS)
skew inside a tile               13.8 / 13.3 ps               13.8 / 13.3 ps
flat setup, func, SS             +48.1 ps                     +48.5 ps
flat hold, every mode, FF        +9.8 ps                      +9.8 ps (inside tile 1)
hold across a tile pin, SS / FF  +84.1 / +30.9 ps             +77.6 / +31.4 ps
flow's routed setup, SS          +28.4 ps                     +37.2 ps
flow's routed hold, FF           +10.4 ps                     +13.5 ps
hold buffers of the block        2,192                        1,554
===============================  ===========================  ===========================

The figures of the 35 ps column are ``make TOP_TILE_STAGE=final check-flat-timing`` on the outputs of
signoff-4 and signoff-top-5, all eight sessions passing. The flop-only skew, the insertion and the
tile figures are judged as before. The worst flat hold, +9.8 ps at FF, lies inside a tile in both
columns, as in the tile's own run (+8.6 ps, signoff-4).

The macro paths rest on the SRAM's typical-only view and are estimates.
