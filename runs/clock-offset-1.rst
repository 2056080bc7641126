clock-offset-1: why the tiles' flops lie later at FF than at SS
===============================================================

The tree stage aims each tile's flops at the block's own mean flop, at SS and at FF. On Release 1.4,
before the aim, every tile lay 16 to 24 ps further after the block's flops at FF than at SS (the split,
grade-build-1), and delay buffers could not bring both corners within 10 ps. This record takes each
tile's flop arrival and the block's mean flop arrival apart on Release 1.4's released layout and finds
the parts that do not scale from SS to FF as the block's own path does.

What was run
------------

``make -f Makefile -f scripts/clock_offset.mk top-clock-offset`` with ``BUILD`` at the b14_release8
folder and ``TOP_TILE_STAGE=final``, from the work tree at 105abb8 with its uncommitted changes to
``flow/``, in three cases:

- the released block (``final.odb``) on extracted wires, as the routed timing report reads it;
- the tree stage's database (``cts.odb``) on a fresh global route with the clock wires estimated on M5,
  as the tree stage's own offset check reads it (``OFFSET_STAGE=cts OFFSET_PARASITICS=global_routing``);
- Release 1.3's released block and tile from the b14_release8 folder's copy of its build (``BUILD`` at
  ``release-1.3/build``, ``FLOW_VTS="RVT LVT"``), with the same scripts and constraints.

Each case holds one corner a session at each level. The block's session walks the clock path of every own
flop and every tile pin from ``ring_clk`` to the fork (``clknet_1_0__f_ring_clk``, the last net that
all of them share) and below it, cell by cell and wire by wire, with the mean of early and late arrival at
each pin. A tile's flops are its pin arrival plus the midpoint of its view's min and max clock tree path,
as ``check_tile_offsets`` takes them. Both sums are checked against the flow's own procs
(``own_flop_mean``, ``tile_flop_mean``) to 0.005 ps. The tile's session reads the routed tile with the
views' constraints (no driving cell, as ``flow/views.tcl`` writes each view from ``final.odb`` in a
session of its own corner) and times every flop at the slew that each tile pin gets in the block.

A part's excess is its FF delay less its SS delay divided by the scale of the own flops' cells below the
fork (1.936 on extracted wires): how much later it lands at FF than own cells of the same SS delay. A wire
does not scale, so each ps of wire adds about 0.48 ps of excess.

Cause
-----

Four parts make up every tile's split, and they add up to it within 0.04 ps in each case:

- **The measure, about +5 ps in every tile.** The flow takes a tile's flops at the midpoint of its view's
  min and max clock tree path. The view gives the routed tile's earliest and latest flop without the
  derates (157.1 and 205.1 ps at SS for 149.2 / 0.95 and 215.3 / 1.05), so the view is right, but the
  midpoint of the two extreme flops lies 7.9 ps before the tile's mean flop at SS and only 2.8 ps at FF.
  In Release 1.3's tile the midpoint lay 1.1 and 2.5 ps before the mean, which gave -1.3 ps. This part
  alone grew by 6.4 ps from 1.3 to 1.4, and is the view's change that grade-build-1 saw.
- **Wires, -11 to +12 ps.** The tile side carries the block's branch wire to the pin (11 to 37 ps
  extracted) and 11 ps of wire inside the tile, against the own flops' 34 ps. On the global-route
  estimates that the tree stage aims with, the branch wires read 13 to 65 ps and the own flops' 49 ps, so
  a tile that hangs on its leaf alone across the channel gets the most: u_tile7 +12.4 ps there, +5.9 ps
  extracted.
- **Cells, +1 to +6 ps, nearly all inside the tile.** The tile's buffers scale 1.83 to 1.84 from SS to FF against the
  block's 1.89 to 1.93. Its BUFx8 drive 17 fF against 25 fF in the block, and the kit's tables give
  such a buffer a lower ratio at lighter load (read by hand, not measured here). With a slow pin slew the
  tile's cells scale less still (u_tile7 on estimates: 1.846, +5.9 ps).
- **The SS offset itself.** A tile whose flops lie after the block's at SS lies less after at FF by 0.48
  of that, which is what the aim's delay buffers use. Measured on the flops' mean, every tile of the two
  1.4 cases lies 3 to 18 ps after the block's flops at SS, where the flow's measure reads -4.8 to +9.8 ps.

Off the tree, before any aim, the tiles hung on their leaves with the long branch wires and no aim
cells, and their SS offsets were negative, so the measure, the wires and the cells all pushed the same
way. That tree is in no saved database and was not decomposed here. On ``cts.odb``, u_tile7, which still
hangs on its leaf alone, splits by 21.5 ps, inside the 16 to 24 ps of grade-build-1::

    offset split: u_tile7, flow's offset -3.2 ps at SS, +18.2 ps at FF, split +21.5 ps: measure +5.2,
      SS offset of the flop mean (+4.9 ps) -2.4, wires +12.4, cells +6.3
    offset cts SS: u_tile7 branch clkbuf_leaf_2_ring_clk BUFx12f_ASAP7_75t_L (buffer), wire in 46.9 ps
      (net not routed), cell 36.5 ps
    offset cts SS: u_tile7 branch wire to the pin 18.0 ps (net not routed)
    offset tile SS: ideal earliest 149.2, latest 215.3, midpoint 182.3 ps, view 157.1 to 205.1, midpoint
      181.1 ps (-1.2), midpoint less mean -6.7 ps

Parts of u_tile7 and of the mean own flop
-----------------------------------------

In ps. The excess is taken against the scale of each case (1.936 extracted, 1.956 on estimates).

======================================  ==============  =======  ===============  =======
part                                    final, SS / FF  excess   cts, SS / FF     excess
======================================  ==============  =======  ===============  =======
trunk, port to the fork (both sides)    95.7 / 61.2     common   114.6 / 78.3     common
own flops: wires below the fork         34.2 / 34.0     +16.4    49.0 / 48.2      +23.1
own flops: cells below the fork         245.4 / 126.8   0        252.6 / 129.2    0
own mean flop                           375.3 / 222.0            416.2 / 255.7
u_tile7: branch wires                   36.7 / 35.4     +16.4    64.9 / 62.8      +29.6
u_tile7: branch cell (clkbuf_leaf_2)    45.1 / 22.2     -1.0     36.5 / 19.0      +0.4
u_tile7: view midpoint at the pin       194.2 / 110.1            197.0 / 113.7
  routed tile: wires                    10.9 / 11.5     +5.8     10.9 / 11.5      +5.9
  routed tile: cells                    191.3 / 101.7   +2.9     194.2 / 105.2    +5.9
  measure (midpoint less mean)          -8.0 / -3.0     +1.1     -8.1 / -3.0      +1.2
u_tile7 flops, as the flow takes them   371.6 / 228.9            413.0 / 273.9
offset, as the flow takes it            -3.6 / +6.9              -3.2 / +18.2
======================================  ==============  =======  ===============  =======

Split by tile
-------------

The flow's split (FF offset less SS offset) and its parts, in ps: columns 2 to 6 for the released 1.4
block on extracted wires, 7 to 10 for ``cts.odb`` on estimates (the measure as in the released case
within 0.2 ps), and the last two for Release 1.3's released block. The released layout's tiles carry the
aim's cells, which took most tiles' splits down.

=======  =====  =======  =========  =====  =====  =====  =========  =====  =====  =====  =======
tile     split  measure  SS offset  wires  cells  split  SS offset  wires  cells  split  measure
=======  =====  =======  =========  =====  =====  =====  =========  =====  =====  =====  =======
u_tile0  +4.0   +5.0     -6.8       +2.1   +3.7   +2.6   -8.7       +2.0   +4.3   -6.3   -1.3
u_tile1  +2.7   +5.1     -7.0       +1.7   +3.0   +4.4   -6.5       +1.5   +4.3   -6.8   -1.4
u_tile2  -1.0   +5.1     -6.5       -1.2   +1.5   -2.0   -5.0       -4.3   +2.1   -4.1   -1.3
u_tile3  -1.0   +5.1     -6.5       -1.1   +1.5   -2.0   -4.9       -4.3   +2.2   -4.0   -1.3
u_tile4  +6.9   +5.1     -3.0       +3.9   +0.9   +6.8   -2.6       +2.9   +1.3   -2.9   -1.2
u_tile5  -1.2   +5.1     -5.5       -5.3   +4.5   -4.7   -1.6       -11.2  +3.0   -2.7   -1.2
u_tile6  +8.0   +5.2     -3.0       +4.2   +1.6   +10.9  -3.7       +6.8   +2.6   -2.6   -1.3
u_tile7  +10.6  +5.0     -2.1       +5.9   +1.8   +21.5  -2.4       +12.4  +6.3   -4.6   -1.2
=======  =====  =======  =========  =====  =====  =====  =========  =====  =====  =====  =======

The routed tile, at the slew of an ideal edge (``offset tile``, view against the tile's own database):

=====================  ==================  ==================
figure, SS / FF (ps)   Release 1.3 tile    Release 1.4 tile
=====================  ==================  ==================
flops' mean            183.6 / 104.0       189.0 / 107.0
earliest, latest (SS)  157.8, 208.8        149.2, 215.3
earliest, latest (FF)  86.6, 117.4         85.2, 124.5
view's midpoint        182.5 / 101.5       181.1 / 104.2
midpoint less mean     -1.1 / -2.5         -7.9 / -2.8
=====================  ==================  ==================

The tile's mean scales 1.766 from SS to FF in both releases. What changed is where its earliest flops lie.

What follows
------------

The flow's offset would read the tiles about 5 ps closer at both corners taken together if it took the
tile's mean flop at each corner, from the routed tile as this trace does, in place of the view's
midpoint. The branch wires also read far longer on the estimates that the aim uses than extracted:
u_tile7's 64.9 ps on ``cts.odb`` against 36.7 ps on the released layout.

Not checked
-----------

- The tree before the aim is in no saved database, so the 16 to 24 ps of grade-build-1 is not
  decomposed itself. The cts case is the nearest: the same tree with the aim's cells, on a fresh global
  route, which reads u_tile5 and u_tile7 7 to 11 ps off the tree stage's own last check.
- Which of the 1.4 tile's flops lie earliest, and why they lie 40 ps before its mean at SS against 26 ps
  in 1.3, was not traced.
- Why a buffer's ratio is lower in the tile is laid to its lighter loads from mean loads by master. No cell
  was timed alone, and the effect of input slew was not separated.
- The timer reads the tile's own wires slightly longer at FF (11.5 ps) than at SS (10.9 ps). This was not
  checked against a circuit simulation.
- The Release 1.3 case used this work tree's scripts and constraints on 1.3's databases, not 1.3's own.
- The trace's sums are identities checked against the flow's procs. The split step was seen to stop on a
  missing table. No other bad input was tried.
- Flat timing's per-tile arrivals were not compared with these figures.
