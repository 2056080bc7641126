grade-read-1: both levels at 833 ps before the fixes
====================================================

We timed Release 1.3 at the 1.2 GHz grade's period before changing anything, and then took both levels
through placement at 833 ps with scan flops, clock gates, 5% derates and the 30 ps of setup uncertainty
in. The worst paths are listed by class with what limits each. The fixes of Release 1.4 follow from
them.

Release 1.3 at 833 ps
---------------------

1.3's routed tile and block (build of e4956ab, the flow's own routed timing script, ``func`` at SS on
the extracted wires) with ``create_clock -period 833`` and every other constraint as in 1.3, the tile's
port budgets included:

.. list-table::
   :header-rows: 1

   * - level
     - worst setup at SS
     - ends under 0
     - worst path
   * - tile
     - -96.0 ps
     - 19
     - ``ring_rst_early`` to ``eng_out_tvalid``, which pays the reset's 350 ps and the engine's 420 ps
   * - tile, FF
     - -42.3 ps
     - 2
     - ``scan_in`` at 672 ps, the falling edge of 943 ps plus 200
   * - block
     - -77.3 ps
     - 765
     - ``eng5_in_tdata[253]`` into ``u_tile5`` (the tile's setup arc into the injection queue's head
       decode), then the ring-reset bound into the counters (-66.8 ps) and the counter read data from
       the fabric domain (-65.6 ps)

Hold was met at both levels (tile +11.8 ps at SS, +12.0 ps at FF; block +13.0 ps at FF).

The top's delays
----------------

The tile's budgets at 943 ps came from the plan's estimates. We measured the top's share of each
interface on 1.3's routed block at SS in ``func`` at 943 ps, over the worst 200 paths of each class,
with the tile's views (``report_checks`` in a scratch session; the tile pins' arrivals against the mean
arrival of the block's flops, 382.6 ps):

.. list-table::
   :header-rows: 1

   * - interface
     - top's delay (ps)
     - 1.3's assumption (ps)
     - block slack at 943 ps
   * - ring link, driving tile's pin to receiving tile's pin
     - 250 to 485, median 341
     - 167
     - +78.7
   * - engine input, block port to tile pin
     - 24 to 70, median 30
     - 40
     - +32.7
   * - engine output, tile pin to block port
     - 42 to 78, median 68
     - 40
     - +145.3
   * - spill and refill inputs, arrival at the tile pin
     - up to 474 (the SRAM read)
     - 350
     - +132.9
   * - configuration, arrival at the tile pin
     - up to 669
     - 450
     - +113.4
   * - reset, arrival at the tile pin
     - up to 186
     - 350
     - +268.9
   * - spill, refill request, after the tile pin
     - up to 472
     - 380
     - +214.7
   * - status, after the tile pin
     - up to 371
     - 380
     - +347.0

The end turn of the ring took ten buffers (``rebuffer`` and ``load_slew`` cells) over 290 um, since the
block had slack there at 943 ps and repaired it for slew alone.

Placement at 833 ps
-------------------

Both levels were synthesized and placed against the 1.2 GHz constraints with the budgets of the
constraints note (``make path-classes-tile`` and the block's classes on the placed databases, one worst
path per class, ``func`` at SS, placement estimates). The clock is ideal at placement, so the last column
of the next section gives what the tree costs.

Tile:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - levels
     - what limits it
   * - engine inputs (``eng_in_tvalid`` into the head decode)
     - +44.4
     - 7
     - logic depth behind a fanout of 10; the input arrives at 430 ps
   * - through path ``ring_rst_early`` to ``eng_in_tready``
     - +32.6
     - 4
     - both port budgets, 143 ps inside
   * - spill credit into ``refillable``
     - +63.8
     - 9
     - logic depth
   * - ring inputs into ``link_in_reserved``
     - +76.2
     - 2
     - the 213 ps left inside
   * - ring outputs
     - +85.2
     - 1
     - clock to pin, 43 ps
   * - egress (``eng_out_tready`` into ``claimed``)
     - +98.6
     - 7
     - logic depth
   * - link-in fields into the injection queue
     - +106.3
     - 11
     - logic depth (522 ps of cells)
   * - slot buffer ageing
     - +116.7
     - 11
     - logic depth (564 ps of cells)
   * - token accounting, decision record
     - +235.6, +265.0
     - 4
     - the reset's fanout of 32
   * - decision select to the 272 mux bits
     - +319.3
     - 4
     - fanout of 24 on the select copies

Block, with the routed tile's views:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - levels
     - what limits it
   * - counters (``count_q`` carry)
     - +53.6
     - 14
     - logic depth (605 ps of cells)
   * - engine inputs into the tiles
     - +66.8
     - 0
     - the tile's setup arc of ``eng_in_tvalid``
   * - MBIST, bank controllers, SRAM inputs
     - +93.0 to +124.1
     - 10 to 16
     - logic depth
   * - ring links
     - +123.7
     - 9
     - repeaters on the end turns
   * - configuration to the tiles, spill to the banks
     - +135.2, +189.2
     - 10, 9
     - wire and depth across the spine
   * - engine outputs
     - +149.5
     - 1
     - port buffer

Clock insertion under OCV
-------------------------

The tree takes what placement leaves. In the tile, setup at SS fell from +36.5 ps on placement to
-58.8 ps once the tree was built (232 ps of insertion at SS, 54 ps of skew between the gated branches
and the rest), before repair. In the block the engine inputs are timed from one of the block's own
registers, behind a gated branch of about 390 ps at SS that shares 73 ps with the tile's clock pin, and
the 5% derates on the rest cost about 20 ps on every engine input (routed block of the first build at 833
ps: ``eng3_in_tvalid`` -6.8 ps with the tile 10 ps inside its budget).

What followed
-------------

- The tile's budgets were split again from the measured delays, the engine inputs with 20 ps for the
  block's clock (constraints note, At 833 ps).
- Synthesis runs at 833 ps. A threshold stage gives SLVT to the late cones after placement, the tree,
  global routing and routing, ahead of each hold repair.
- The first builds showed what the tile's hold repair could not reach. The ring outputs kept 6.9 ps of
  hold at FF with 160 ps of setup room, so the ring links' hold split moved to 10 ps on each side. The
  engine inputs into the head decode missed hold by 11 ps behind a stem whose net the recovery stage
  shields, so the recovery stage pads once more without the shields and keeps the pads that drive one
  pin.
- The tile's ``ring_rst_early`` to ``eng_out_tvalid`` path ends in a port buffer, which the threshold
  stage may now swap.

Not done
--------

- The tile's path classes were timed with placement estimates and ideal clocks only; the routed
  classes are in the release record.
- The block's counters and crossings were not split by clock domain in the class list.
