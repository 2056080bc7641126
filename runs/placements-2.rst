placements-2: the tile clock offset on four placements with Release 1.3's tile
===============================================================================

The tree stage aims each tile's clock pin 3 ps after the block's mean flop and stops when a tile's
flops lie more than 10 ps off the block's own at SS or FF (block-recovery-1). placements-1 found that
the figure moved after the last trim, by up to 5 ps, so that seed2 ended 10.1 ps off at global route
and seed3 was stopped by the tree stage. We looked for the cause on the released placement and the
three variants of placements-1, now with Release 1.3's routed tile views, and tried a fix.

Every build below is a worktree of branch ``wip13-steady`` at commit ``c2ce5b8`` whose ``build``
links to the folder named, with the placement stages made by::

    make [TOP_PLACE_SEED=N | TOP_PIN_VARIANT=narrow] TOP_TILE_STAGE=final TOOLS_THREADS=2 \
        TOOLS_SYNTH_ENV="SYNTH_THREADS=4 SYNTH_EFFORT=medium" top-global-route

The released placement (``/var/cache/monkfish/b13_steady``) equals that of main's flow with the same
tile (``/var/cache/monkfish/b13_int``), and its placed and spares DEFs are the same file apart from the
header. ``b13_int`` is main's flow at commit ``9578678`` and serves as the figure before the change. Its
tree stage DEF equals ours too, so the fresh route of our tree database stands for both.

The change
----------

Commit ``c2ce5b8`` adds a settle step after the last trim of the tree stage, and twice in the global
route stage (before its repair and after it). The step routes the block in full, takes every tile's
offset, and trims again each tile that lies more than 7 ps off the block's flops at either corner, for
at most two rounds. Each round logs every tile's offsets as trimmed, once legalized and on the full
routes that follow, so that the causes named in placements-1 can be told apart. The global route stage
now stops above 10 ps like the tree stage, and ``make top-global-route-offset-bad`` gives its check
the tile views with 30 ps more clock insertion, which it refuses::

    global_route_check: tile flops off the block's own flops by more than 10.0 ps: u_tile0 +33.6 ps at SS, ...
    flow: the global-route offset check refused tile views shifted by 30 ps, as it must

``make top-cts-offset-bad`` still refuses the same views at the tree stage.

Cause
-----

Legalization is not the cause. In every settle round of every run the offsets as trimmed and once
legalized agree to 0.1 ps (for example ``u_tile4 +7.3 / -1.3 ps as trimmed, +7.3 / -1.3 legalized`` in
the narrow tree stage).

The cause is the global router, whose result depends on how often it has already run in the session.
A fresh session that routes the released global route database three times in a row, with nothing
changed in between, gives three different trees (u_tile7, SS / FF, in ps):

=========================================  ===============  ===============  ===============
session                                    first route      second route     third route
=========================================  ===============  ===============  ===============
routes one after another                   +10.9 / +1.5     +5.0 / -0.6      +4.0 / -1.2
router seed set to 1 before each route     +6.7 / -0.2      +5.7 / -1.2      +5.9 / -1.1
layer adjustment set again before each     +10.9 / +1.5     +5.0 / -0.6
=========================================  ===============  ===============  ===============

The first route of a fresh session repeats exactly. The global route stage's first figures on the
tree database are those of ``b13_int`` to 0.1 ps, although that build ran at 4 threads and ours at 2.
Every later route in the session differs from it by up to 7 ps at a tile, and neither the seed nor the
layer adjustment brings it back. The tree stage runs the router many times in one session (a full route
before and after each trim, and an incremental one for every trial), so its last figures, and those on
which the trims choose, are not those that the next stage or the offset check will see. This is
consistent with the 5 ps that seed3 of placements-1 moved after its last trim, which was not run
again with the old views. In the settle rounds, tiles that were not trimmed moved
by up to 2 ps between the incremental routes and the full route after them, as in the released global
route stage (``u_tile2 +3.4 / +4.9 ps as trimmed, +3.4 / +4.9 legalized, +1.4 / +3.2 on full routes``).

The settle step therefore does not fix the offset. It chases the router's own drift. On the released
placement the global route stage ended with every tile within 4.7 ps on its own routes, but a fresh
route of the same database (``make top-global-route-offset``) puts u_tile7 at +10.9 ps at SS and the
check refuses it. Main's flow, without the settle step, gives 6.5 ps on the same kind of fresh route of
its database.

Results
-------

Offsets are the largest tile offset against the block's mean flop, in ps, SS / FF. The stage end is the
stage's own last check (``cts:`` and ``global_route:`` lines of its log). The fresh route is
``flow/top_cts_offset.tcl`` on the stage's database (``make top-cts-offset``, ``make
top-global-route-offset``), which routes it once in a new session. Hold buffers and their share of the
own cell area are from ``scripts/cell_shares.tcl`` on the global route database, and setup is the
global route stage's worst at SS.

==========================  ===========  ===========  ============  ===========  =============  =========
placement (build folder)    tree stage   tree,        global route  global       hold buffers   setup SS
                            end          fresh route  stage end     route,                      (ps)
                                                                    fresh route
==========================  ===========  ===========  ============  ===========  =============  =========
released, main's flow       6.5 / 5.1    7.3 / 5.2    6.4 / 6.1     6.5 / 4.1    1,448 (1.92%)  +26.7
(``b13_int``)
released (``b13_steady``)   6.5 / 5.1    7.3 / 5.2    4.2 / 4.7     10.9 / 5.3   1,523 (2.03%)  +29.9
narrow                      7.4 / 7.2    8.3 / 6.2    7.7 / 6.1     7.5 / 6.1    795 (1.05%)    +34.7
(``b13_steady_narrow``)
seed2                       4.2 / 8.6    4.8 / 8.6    6.4 / 7.7     6.6 / 6.8    564 (0.78%)    +24.1
(``b13_steady_seed2``)
seed3                       5.8 / 9.5    4.3 / 9.2    4.9 / 8.3     4.2 / 9.1    1,249 (1.72%)  +28.2
(``b13_steady_seed3``)
==========================  ===========  ===========  ============  ===========  =============  =========

The settle step did not act in the released tree stage (every tile within 7 ps), so that stage equals
main's. It trimmed u_tile4 and u_tile7, then u_tile0 and u_tile7, in the released global route stage,
u_tile2, u_tile3 and u_tile4 in the narrow tree stage, and one to four tiles a round in the other
stages of the variants. Where a tile was trimmed in its last round it can end off the bound again (seed3 ended its
tree stage with u_tile7 at +9.5 ps at FF). Every placement stays far under 3.5% hold buffers at global
route, and seed3, which the tree stage stopped in placements-1, passes both stages with the new views.
On a fresh route every database is within 10 ps except the released global route database.

The final database
------------------

The released layout changed in the global route stage, so it was taken to the final database with
``make TOP_TILE_STAGE=final TOOLS_THREADS=2 TOOLS_SYNTH_ENV="SYNTH_THREADS=4 SYNTH_EFFORT=medium"
top-eco top-final-report`` in ``b13_steady``. Offsets are the ``eco:`` lines, on extracted wires, and
timing is the flow's final reports:

==========================  ==============  ======================  ============  =========
build                       worst offset    hold buffers            setup SS      hold FF
                            (SS / FF, ps)   (share of own area)     (ps)          (ps)
==========================  ==============  ======================  ============  =========
main's flow (``b13_int``)   +19.3 / +8.2    5,254 (6.6%)            +4.2          +13.2
``b13_steady``              +20.5 / +9.1    5,268 (6.6%)            +2.4          +14.3
==========================  ==============  ======================  ============  =========

Both are far off on extracted wires, whatever the global route figure was. From the global route
stage to the routed stage of ``b13_int``, the mean of the block's own flops came 26.4 ps earlier at SS
and the mean of the tiles' flops 19.5 ps earlier. Against the block's flops, u_tile2 to u_tile5 moved 1
to 2 ps later, u_tile1 8 ps, and u_tile0, u_tile6 and u_tile7 12 to 17 ps. The hold buffers rose from
1,448 at global route to 5,254 in the routed repair. The worst SS setup of the final reports is that of
modes func, capture and mbist.

What failed or was not checked
------------------------------

- The settle step is not a fix. The stage's own figures after several routes do not repeat in a fresh
  session, and the released global route database fails the fresh-route check at 10.9 ps.
- The trims and the stop are both judged on routes that the next session does not repeat. A fix must
  judge them on a route that repeats (for example a check of each stage's saved database in a new
  session, with a trim in a session of its own), which was not tried.
- The global route figure does not foretell the offset on extracted wires with the 1.3 tile (up to
  +20.5 ps at SS), nor the routed hold repair (about 5,260 buffers, 6.6% of own area, against 2.57% in
  block-recovery-1). This shift was not diagnosed further.
- The first runs of seed2 and seed3 were ended by the kernel when the machine ran out of memory (each
  tree stage holds about 11 GB), and both were run again from their placed databases.
- Sign-off was not run on any of these layouts.
