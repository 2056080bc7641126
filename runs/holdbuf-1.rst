holdbuf-1: why the first frozen-pin layout took 7.1% hold buffers
==================================================================

The first layout of the block with frozen pins, from the commit "Place the block's west and east pins
where Release 1.0's abstract has them", ended with 7.1% hold buffers. The 1.1 layout, from the commit
"Draw each frozen pin's shape as 1.0's abstract gives it", which differs from it only in 60 M6 pins that
are 1 nm narrower, ended with 4.2% (signoff-top-6). We rebuilt both and compared their trees.

The cause is the offset between the tiles' flops and the block's own flops. In the first layout the
tree builder hung all 6,693 block flops from one branch with two long legs, and the tiles from branches
that missed those legs. The tiles' flops were clocked 25 ps ahead of the block's flops at FF on global
routes, against 3 ps in 1.1. Every path launched by a tile into the block lost that much hold slack,
and there are about 4,000 of them, the 2,048 engine output bits and the spill data into the bank staging
entries. Hold repair on global routes padded them with 4,925 buffers, against 2,609 in 1.1. A trial on
the first layout's own placement, with delay cells ahead of the tile clock pins, brought the tiles back
to the mean flop and the block to 2.8% hold buffers. That change stayed in a scratch worktree.

Runs
----

The first layout was rebuilt from its commit in a worktree of its own, with a copy of the current
tile, whose flow is the same at both commits::

    make TOOLS_THREADS=8 TOP_TILE_STAGE=final build/monkfish_ring/global_route.odb
    make TOOLS_THREADS=4 TOP_TILE_STAGE=final build/monkfish_ring/final_func_FF.txt

It gave the figures of the first layout again: 65.8 ps of skew at the flops at FF on global routes,
4,714 buffers in the last hold repair of that stage, and 5,454 hold buffers (7.1% of own cell area) in
the final database. The 1.1 layout is a copy of the current tree's build, whose layout scripts are
those of 1.1, and it gives signoff-top-6's 3,260 hold buffers (4.2%).

Each layout was then read by the new report, at three points::

    make TOP_TILE_STAGE=final TOOLS_THREADS=4 TREE_STAGE=cts TREE_PARASITICS=placement top-clock-tree
    make TOP_TILE_STAGE=final TOOLS_THREADS=4 TREE_STAGE=cts TREE_PARASITICS=global_routing top-clock-tree
    make TOP_TILE_STAGE=final TOOLS_THREADS=4 TREE_STAGE=global_route TREE_PARASITICS=global_routing \
        TREE_HOLD_BEFORE=build/monkfish_ring/tree/cts_placement/hold_cells.txt top-clock-tree

The first reads the clock tree stage's database on placement estimates, as that stage ends. The second
routes the same database globally, which is where the global route stage's hold repair starts. It
leaves out that stage's pin moves and M7 strips, so its figures differ from the stage's own by a few
picoseconds. The third reads the global route stage's database after repair and follows each new hold
buffer to the pins that it pads and back to the pin that drives its chain. The report times mode func
at SS and FF with derates, adds each tile's insertion from its timing view to its clock pin, and lists
the ends under the 10 ps hold margin in every mode. In the first layout's worktree the target was read
from this branch (``make -f Makefile -f scripts/clock_tree.mk TREE_SCRIPT=...``).

The report stops on a bad input. ``TREE_PARASITICS=extracted`` stopped with "TREE_PARASITICS must be
placement or global_routing, not extracted", a stage without a database and a call without
``TOP_TILE_STAGE=final`` stopped in make, and an early version stopped when the constraints gave no
reference register it could read.

The two trees
-------------

From the second view, before repair on global routes:

==============================================  ======================  ======================  ======================
figure                                          first layout            1.1                     trial
==============================================  ======================  ======================  ======================
ring_clk tree cells (buffers, clock gates)      391, 20                 408, 20                 404, 20
levels                                          9                       11                      9, and delay cells
leaf clusters, mean sinks                       333, 20.2               327, 20.6               333, 20.2
cluster half perimeter, leaf to centre (mean)   14.2 um, 2.8 um         15.5 um, 1.8 um         14.3 um, 2.8 um
spread of arrival within a cluster (mean, FF)   1.4 ps                  1.2 ps                  1.4 ps
root buffer to level 2                          174.4 um, 57.3 ps (FF)  117.7 um, 32.9 ps (FF)  as first layout
block flops under each level 3 buffer           6,693 and 0             2,975 and 3,724         as first layout
register branch below level 3                   74.8 um, then 85.3 and  11.4 and 7.3 um, then   as first layout
                                                133.7 um                28.5 to 77.7 um
block flops, mean arrival SS / FF               422.5 / 271.4 ps        373.2 / 225.8 ps        424.2 / 273.5 ps
tile flops, mean arrival SS / FF                393.3 / 246.2 ps        358.0 / 222.9 ps        446.9 / 272.7 ps
block flops after tile flops, SS / FF           29.2 / 25.2 ps          15.2 / 2.9 ps           -22.7 / 0.8 ps
SRAM clock pins, mean arrival SS / FF           369.5 / 243.7 ps        331.0 / 204.5 ps        371.6 / 246.4 ps
engine output capture clock after mean flop,    36.4 / 23.4 ps          46.2 / 31.9 ps          34.5 / 22.9 ps
SS / FF
engine output hold at FF, mean and worst        26.2, -3.0 ps           39.4, 0.6 ps            48.4, 13.0 ps
engine output bits under 10 / 20 ps at FF       481 / 732               137 / 282               0 / 103
ends under the 10 ps margin, every mode         689                     145                     40
==============================================  ======================  ======================  ======================

The leaf level is the same in both layouts. The difference lies in the trunk, as the report gives it::

    first layout  trunk level 3 clkbuf_2_0__f_ring_clk at 95.7 155.0 um, 10.7 um from clkbuf_1_0_0_ring_clk,
                  SS input 111.9 ps, FF input 80.1 ps, 6693 flops below, 4 tiles below
    first layout  trunk level 4 clkbuf_3_0_0_ring_clk at 118.9 103.4 um, 74.8 um from clkbuf_2_0__f_ring_clk,
                  SS input 161.9 ps, FF input 113.5 ps, 6693 flops below, 0 tiles below
    first layout  trunk level 5 clkbuf_4_1__f_ring_clk at 188.1 167.9 um, 133.7 um from clkbuf_3_0_0_ring_clk,
                  SS input 223.5 ps, FF input 158.9 ps, 2865 flops below, 0 tiles below
    1.1           trunk level 4 clkbuf_3_0_0_ring_clk at 88.3 139.6 um, 11.4 um from clkbuf_2_0__f_ring_clk,
                  SS input 136.8 ps, FF input 93.5 ps, 2975 flops below, 0 tiles below
    1.1           trunk level 4 clkbuf_3_1_0_ring_clk at 174.8 156.9 um, 7.3 um from clkbuf_2_1__f_ring_clk,
                  SS input 124.5 ps, FF input 82.7 ps, 3724 flops below, 0 tiles below

Each tile's clock pin hangs from a level 3 buffer through a leaf buffer of its own, in both layouts. In
the first layout the tiles saw the longer root wire but not the register branch's two legs, so the
block flops came out 45.6 ps later than in 1.1 at FF and the tile flops only 23.3 ps later. The SRAMs,
which are aimed at the mean flop after the tree, followed the block flops. The stage's own lines show the
same offset::

    first layout  global_route: FF tile_flops, 8 pins, 218.7 to 271.3 ps, mean 246.0 ps
                  global_route: FF top_flops, 6693 pins, 240.8 to 312.2 ps, mean 271.4 ps
                  global_route: FF skew at the flops 65.8 ps
    1.1           global_route: FF tile_flops, 8 pins, 194.9 to 249.4 ps, mean 222.9 ps
                  global_route: FF top_flops, 6699 pins, 197.7 to 259.4 ps, mean 225.7 ps
                  global_route: FF skew at the flops 39.9 ps

Where the hold buffers went
---------------------------

From the third view. A chain's driving pin is the pin that feeds its first buffer. 180 of the first
layout's 200 block flop ends under the margin are staging entries and ring registers launched by a tile.

==============================================  ======================  ======================  ======================
hold buffers                                    first layout            1.1                     trial
==============================================  ======================  ======================  ======================
after the clock tree stage                      254                     263                     168
added on global routes                          4,925                   2,609                   1,601
behind tile engine outputs (driving pins)       3,218 (1,172)           1,990 (827)             1,170 (530)
behind tile spill outputs                       941 (315)               141 (70)                148 (71)
behind the block's own cells                    761 (374)               478 (367)               278 (145)
elsewhere                                       5                       0                       5
ends under the margin by the repair's count     565                     133                     37
final database                                  5,454, 7.1%             3,260, 4.2%             2,234, 2.8%
own cell area, final                            6,328.1 um2             6,204.4 um2             6,087.2 um2
setup at SS, routed (flow's figure)             +1.6 ps                 +3.2 ps                 +41.9 ps
hold at FF, final, mode func                    +12.4 ps                +12.3 ps                +14.2 ps
skew at the flops, routed, SS / FF              47.8 / 41.8 ps          56.6 / 30.6 ps          79.5 / 41.1 ps
==============================================  ======================  ======================  ======================

Of the 2,316 buffers that the first layout took beyond 1.1 on global routes, 2,028 stand behind the
tiles' engine and spill outputs. The repair counted 565 ends under its margin there against 133.

Cause
-----

What the data shows:

- The floorplans differ only in the 60 pin shapes, and the power grids are the same. After placement,
  61 of the 30,182 placed cells that both layouts share by name stand where they stood. The flops moved
  by a median of 2.8 um and 90% of them by under 7.3 um. The chains are stitched by place after the first
  placement, so 5,915 of 6,640 scan inputs have another predecessor, and the netlist differs too.
- The leaf clusters match in size, extent and spread. The trunk does not. In the first layout one level
  3 branch took every block flop, through a register branch 75 um south to the spine's edge and back
  north and east 134 um. In 1.1 each level 3 branch took half the flops, close by.
- The tile flops sat 25.2 ps ahead of the block flops at FF in the first layout and 2.9 ps in 1.1. The
  engine output capture clock was 8.5 ps nearer the mean flop in the first layout, so the engine output
  bits lost 13.2 ps of mean hold slack, and 732 of them sat under 20 ps against 282.
- With the tile flops moved to the mean flop on the same placement (trial), the hold buffers fell from
  4,925 to 1,601 on global routes, and from 7.1% to 2.8% in the final database.

What is only likely:

- Why the tree builder split the sinks this way. Its partition depends on where the sinks stand, so a
  changed placement can turn a branch, but we read only its result. We compared two placements and one
  trial, and have not sampled other small changes.
- The repair pads more pins than there are ends under its margin. In the trial it counted 37 ends and
  added 1,601 buffers at 780 pins, and in 1.1 it counted 133 ends and added 2,609. The number follows
  the ends under about 20 ps rather than those under 10 ps. We have not found why.

Trial
-----

In a scratch worktree of the first layout, the clock tree stage gained a step after the SRAM clocks:
ahead of each tile's clock pin, a BUFx2 delay cell was inserted while it brought the tile flops nearer
the mean flop, taking the worse of SS and FF. The step was meant to take back a cell that overshot, but
that removal left the cell in. The database holds 13 delay cells, two ahead of each of ``u_tile0`` to
``u_tile4`` and one ahead of the others. The figures above are those of that database. The cell is a
coarse step of about 30 ps at SS, so the tiles ended within 1 ps of the mean flop at FF but 23 ps after
it at SS. That raised the skew at the flops at SS to 79.5 ps, under its limit of 100 ps. The trial was
not run on 1.1, whose tiles already lay within 3 ps at FF and for which one cell would overshoot.

What a revision of the block should change
------------------------------------------

- Aim the tile clock pins at the block's mean flop after the tree, as the SRAMs are aimed, at both
  corners. The trial measured the effect on the first layout: 4,925 to 1,601 buffers on global routes
  and 7.1% to 2.8% final. The aim needs a finer step than one BUFx2, such as a choice of tree net and a
  smaller delay cell, so that the SS offset stays within about 10 ps.
- Report the offset between the tile flops and the block flops in the clock tree stage and stop on it
  (for example above 10 ps at either corner), so that a tree like the first is caught before routing.
  A 25 ps offset fits within the 40 ps skew bound that the tree builder gets, so the bound alone does
  not catch it.
- Keep the aim at or a little after the mean flop. The paths that the tiles launch into the block
  outnumber those that they capture. In the trial the worst setup end on global routes was still an
  engine input of a tile (``u_tile7/eng_in_tvalid``), at +16.9 ps before repair against -21.4 ps.
- A placement constraint is not what the data points to, since the leaf clusters were the same. A fixed
  trunk, with the first branch points placed by script over the spine centre, would remove the trunk's
  dependence on placement. We did not try it, nor a tighter skew bound.

Not checked
-----------

- No sign-off ran on the rebuilt first layout or on the trial. The trial's figures are the flow's own,
  and its modes other than func at FF were not timed on the final database.
- The trial's removal step did not work, and its stage log names the wrong cell counts.
- The second view leaves out the global route stage's pin moves and M7 strips.
- The constraints of the global route stage are read before any parasitics, so the register that the
  port budgets refer to is chosen on arrivals without wires. The engine output capture clock sits 23 to
  34 ps after the mean flop at FF on global routes and 15 to 17 ps on placement estimates. Part of that
  is the late derate. We did not separate the rest, nor measure its effect on the hold buffers.
- A tile's flops are taken as its clock pin plus the insertion of its timing view. The tile's own tree
  was not traced.
