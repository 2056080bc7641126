top-route-2: the block routed clean, and the engine inputs' hold
=================================================================

``make TOP_TILE_STAGE=final top-eco top-gds`` with the tile of tile-route-1, after the fixes that
signoff-top-1 called for: the block's M5 and M6 straps stop 2 um short of each tile, the port buffers
keep the port's net, repair buffers the nets behind them, the MBIST busy level is a register, and an ECO
stage repairs on the extracted wires of the routed block. Its build folder was a scratch one, and each
stage from synthesis to the ECO took under three minutes on four threads.

=============================  ===================  ===================
figure                         top-route-1          top-route-2
=============================  ===================  ===================
router violations              78                   0
setup WNS at SS (ps)           +15.2                +11.1
hold WNS, shift at SS (ps)     -15.6                +0.9
slew violations                14                   0
hold buffers, own cell area    4.8%                 6.7%
skew at the flops (SS)         47 ps                48.7 ps
latest flop (SS)               388 ps               390.2 ps
=============================  ===================  ===================

These are the flow's figures from the ECO session, which holds both corners. Timed with the FF corner
alone, as sign-off times it, the same database missed hold on 429 engine inputs, all of them inputs of
tiles 6, 1, 7 and 0:

::

    final func: FF, setup WNS 218.0 ps, TNS 0.0 ps (0 ends), hold WNS -11.4 ps, TNS -2230.4 ps (653 ends)
       0.0  199.5 v input external delay
       0.8  200.3 v eng6_in_tdata[0] (in)
       0.1  200.4 v u_tile6/eng_in_tdata[0] (ring_tile)
       2.6  136.5 ^ u_tile6/ring_clk (ring_tile)
      67.3  211.8   library hold time
     -11.4   slack (VIOLATED)

The engine port is timed from the register nearest the block's mean clock arrival. That register and
the tile's flops lie on branches of the tree that part near the root, so the 5% derates apply to most
of each, and a tile whose pin comes late adds its lateness on top. Tile 6's pin was the latest, at
136.5 ps against a mean of 117.3 ps. The ECO session had read the constraints before extraction, so its
reference register was chosen from estimated arrivals and it saw only 53 such ends.

The fix is in the tile: it holds its engine inputs against data that arrive 30 ps before its mean
arrival (the constraints note, Engine), so the margin that the block's derates take stays inside the
tile, as it does for the ring links and the spill port. The ECO stage now reads the constraints after
extraction. A try that evened out the routed tree before the ECO repair made no gain (the tree's own
measure counts the macro lead and the tiles' offsets as skew, so it stayed at 158 ps) and cost 10 ps of
setup, and was dropped.
