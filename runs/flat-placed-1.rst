flat-placed-1: flat timing of the placed levels
================================================

``make TOP_TILE_STAGE=final check-flat-timing-placed`` on the placed tile of tile-route-2's flow and the
placed block of its final flow. Each level's placed netlist and the placer's wire estimates are written
into a folder laid out as a sign-off run's, and the flat script links them into one design of 134,460
cells. The clocks are ideal, as in the placed levels' own timing, so the run judges setup against
placement's target of -47 ps (5% of the period) and only prints hold, insertion and skew, which the tree
and hold repair settle later. All eight sessions passed, in 22 s together.

===========================  ==============  ==============
mode                         setup WNS, SS   setup WNS, FF
===========================  ==============  ==============
func, capture, mbist         +54.7 ps        +268.0 ps
shift                        +539.5 ps       +759.8 ps
===========================  ==============  ==============

The worst setup path at SS lies in the block's ring registers (``count_q``); across the tile pins the
worst is +72.6 ps, on a ring link from tile 7 to tile 0. Hold before the tree is -3.7 ps at SS and
-3.3 ps at FF, on engine inputs, which the tile's margin and hold repair cover after the tree (flat-2).
The estimate is the same at SS and FF, since the kit has one set of extraction rules. CI runs this check
on the levels that it places.
