tile-route-2: the tile with hold margin at its engine inputs
=============================================================

``make flow-route flow-gds flow-views flow-final-report`` after the tile's engine inputs were given a
minimum input delay of -30 ps (the constraints note, Engine), which top-route-2 called for. The flow's
scripts now call the router's own commands through the hooks in ``tools/``. Before the budget change the
tile was rebuilt once from those scripts alone, and gave the same DEF and views as tile-route-1. The
whole flow from synthesis to the views took under three minutes on four threads.

==========================  ===================  ===================
figure (routed, extracted)  tile-route-1         tile-route-2
==========================  ===================  ===================
setup WNS, SS (ps)          +11.2                +12.6
setup WNS, FF (ps)          +67.0                +66.1
hold WNS, SS / FF (ps)      +17.3 / +10.2        +9.7 / +9.4
insertion, SS (ps)          209.5                212.1
skew, SS (ps)               47.1                 50.5
cells                       15,423               15,830
cell area (um2)             2,967.5              2,999.3
hold buffers, cell area     5.1%                 6.2%
router violations           0                    0
==========================  ===================  ===================

The 407 new hold buffers sit on the engine inputs' paths inside the tile. Shift and capture gave the same
slack as func at each corner. The GDS is now streamed without time stamps, so the same database gives
the same file, which the block's levels check needs.
