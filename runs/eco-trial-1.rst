eco-trial-1: the metal-only ECO stage on an inverter pair at both levels
========================================================================

We ran the new ECO stage on the frozen final databases of both levels, built with the spare-cell stage
from the tree of commit 053b0a6, and signed each result off with its ECO configuration. The change keeps
the logic: two spare INVx2 from the nearest cluster go in front of the D pin of one register.

- Tile: ``u_decision.decision_deliver``, a decision-stage register on ``ring_clk``. Its D net has one
  load, and it had 270.5 ps of setup slack at SS and 74.9 ps of hold slack at FF in func. A pair costs
  setup and only helps hold, and the register is in no crossing.
- Block: ``u_registers.dirty_q``, the register block's dirty flag on ``fab_clk`` (400 MHz). Its D net
  has one load, with 2,129.4 ps of setup slack at SS and 71.9 ps of hold slack at FF. The register is
  neither end of a listed crossing, unlike the configuration payload and the toggles beside it.

We ran these commands in this order::

    make eco-trial-tile
    make signoff-eco-tile
    make eco-trial-block
    signoff run signoff/monkfish_ring_eco.toml --only frozen,equiv,routing,lvs,slack -j 4 -D build=build \
        --out build/signoff_eco/monkfish_ring_first
    make signoff-eco-block
    make eco-trial-bad
    signoff run signoff/ring_tile.toml --only slack -j 2 -D build=build --out build/signoff_frozen/ring_tile
    signoff run signoff/monkfish_ring.toml --only slack -j 4 -D build=build \
        --out build/signoff_frozen/monkfish_ring

The first tile run was started with ``-o`` on the tile's final database and synthesized netlist. make
later rebuilt the tile in our build folder from the same tree, because the content stamps carried
another thread count, and the final database and DEF came out byte for byte the same. A second
``make eco-trial-tile`` wrote the same DEF and GDS as the run that sign-off judged. The block's stamps
were current, so its frozen database was not rebuilt. After a later change to the stage's checks of the
description, both targets ran again and wrote the same DEF and GDS as those signed off.

The change
----------

=================================  ============================================  ============================================
                                   ring_tile                                     monkfish_ring
=================================  ============================================  ============================================
spares used                        ``spare_2_1_inv_1`` (36.072, 22.005 um),      ``spare_5_3_inv_0`` (140.778, 96.795 um),
                                   ``spare_2_1_inv_0`` (35.856, 22.005 um)       ``spare_5_3_inv_1`` (140.994, 96.795 um)
nets changed                       ``_10765_``, ``eco_deliver_n`` (new),         ``_22865_``, ``eco_dirty_n`` (new),
                                   ``eco_deliver`` (new), ``spare_2_1_low``      ``eco_dirty`` (new), ``spare_5_3_low``
register D to its spare            9.69 um                                       11.04 um
driver to its spare                ``_16833_/Y``, 35.25 um                       ``_33572_/Y``, 16.95 um
spare to spare                     0.14 um                                       0.29 um
layers touched                     M1 to M5, V1 to V4                            M1 to M5, V1 to V4
nets rerouted (stage, frozen)      4, 4                                          4, 4
other nets moved                   0                                             0
cells added, removed, moved        0                                             0
stage run time                     3.1 s                                         10.6 s
make target                        7.6 s                                         32.6 s
sign-off, six checks               8 min 15 s                                    25 min 26 s
=================================  ============================================  ============================================

Distances are Manhattan between pin centres. The stage's own time runs from reading the database to
its last report, timing included. ``make eco-trial-block`` also streamed the tile's GDS again, which
came out the same as before. The inverters themselves took 29.4 and 19.5 ps in the tile's worst path
through them and 23.5 and 18.5 ps in the block's, at SS, each figure with the wire that the cell
drives.

Timing at the moved pin, func, from the stage's log (extracted wires, setup at SS, hold at FF):

===============  ================  ================  ================  ================
                 tile setup (ps)   tile hold (ps)    block setup (ps)  block hold (ps)
===============  ================  ================  ================  ================
before           270.5             74.9              2,129.4           71.9
after            238.5             88.4              2,080.2           87.2
===============  ================  ================  ================  ================

Sign-off
--------

The tile's ECO configuration passed all six checks in one run (``build/signoff_eco/ring_tile``)::

    PASS  frozen       15 of 15 items passed, 48 s
    PASS  equiv        5 of 5 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  routing      6 of 6 items passed, 152 s
    PASS  slack        45 of 45 items passed, 279 s
    PASS  drc          3 of 3 items passed, 493 s
    SIGNOFF PARTIAL ring_tile_eco (not signed off): 6 passed; not run: lock, design, ...

Its worst slacks were +47.8 ps setup (SS) and +9.6 ps hold (FF), both on paths away from the change.

The block's five cheaper checks passed first (``build/signoff_eco/monkfish_ring_first``, 9 min 9 s)::

    PASS  equiv        6 of 6 items passed, 137 s
    PASS  frozen       13 of 13 items passed, 143 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  slack        90 of 90 items passed, 407 s
    PASS  routing      6 of 6 items passed, 546 s

with worst slacks of +25.5 ps setup (SS) and +14.7 ps hold (FF). ``make signoff-eco-block`` then ran
all six on the same files (``build/signoff_eco/monkfish_ring``)::

    PASS  frozen       13 of 13 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 302 s
    PASS  slack        90 of 90 items passed, 493 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1519 s
    SIGNOFF PARTIAL monkfish_ring_eco (not signed off): 6 passed; not run: lock, design, ...

with the same worst slacks. In both runs the block's slack check timed the tile by its views, and paths
through the SRAM macros rest on their typical view, so those are estimates.

The release configurations' slack check on the frozen databases (``--only slack``, into
``build/signoff_frozen/ring_tile`` and ``build/signoff_frozen/monkfish_ring``) gave the same worst
figures, so the change moved no level's worst path:

===============  ==================  ===================  ===================  ===================
                 tile setup (ps)     tile hold (ps)       block setup (ps)     block hold (ps)
===============  ==================  ===================  ===================  ===================
frozen           +47.8               +9.6                 +25.5                +14.7
ECO              +47.8               +9.6                 +25.5                +14.7
===============  ==================  ===================  ===================  ===================

SIGNOFF PARTIAL is the verdict that ``--only`` gives: the ECO configurations were not run whole, so
neither ECO is signed off by these runs.

What the frozen table means
---------------------------

The help does not say whether ``[frozen] layers`` lists the layers that may change or those that must
stay. We ran ``--only frozen`` on the tile's ECO with one layer named at a time. With M2 named it
failed::

    fail layer/M2: 4 changes: _10765_ (VIA12 new at 35.775 22.023), eco_deliver (VIA12 new at
    36.099 21.987), eco_deliver_n (VIA12 new at 35.883 21.987), spare_2_1_low (VIA12 new at 35.613 22.221)

With M7 named it passed. On an earlier trial, on a copy of the release tile with two INVx2 and a TIELOx1
added by hand as spares, M1 named alone failed on the same vias and V6 to Pad named together passed. The
list therefore names the layers that must stay as they are. The ECO configurations list every layer
above the level's signal layers.

Checks of the stage
-------------------

- ``make eco-trial-bad`` asks for a ``mux2``, which no cluster holds. The stage stopped with
  ``eco: no free spare of kind mux2 is left``, as it must.
- The check on other nets was seen to fail once, with a copy of the stage that also destroyed the wires
  of a neighbouring net (``u_decision.decision_spill``'s D net) on the copy of the release tile. The
  stage reported that net as a neighbour rerouted on M2, M3 and V2 and stopped with ``eco: the router
  moved 1 nets that the change does not touch``.
- The patch mechanism was tried with a patch that changed one comment line of
  ``rtl/tile/ring_decision.sv``: make copied the tree, applied it and synthesized the copy (11,708 cells,
  as the frozen tile). That trial patch is not committed, and ``eco-bench-tile`` was not run.

What was not checked
--------------------

- DRC ran on 36 of the tile's 54 windows and on 174 of the block's 870, as the sign-off runs drew them.
  A look into the window GDS files showed the spares, the register and the driver of each change inside
  sampled windows (tile: windows 9, 17 and 33; block: windows 62, 61 and 1). We did not check that every
  segment of the rerouted nets between them lies in a sampled window.
- The ECO configurations were not run whole, so the bench, crossings, power, drop and the rest were not
  run on the ECO databases. The trial keeps the logic, so equiv stands for the function.
- The router reports 10 violations at the block that it does not count (DRT-9916, first a short on M7),
  in the ECO as in the frozen block's own routing and repair stages. Sign-off's routing check passed.
- The stage times the moved pins in func only. Sign-off's slack check covers every mode.

Open
----

- The stage fails when the router moves a net outside the change, and does not yet hold such wires
  (for example as special wires in a session from the DEF). Neither trial needed it.
- Each gate goes to the nearest free spare, and the nearest cluster lay about 10 um from each register.
  Setup at the register fell by 32.0 ps in the tile and by 49.2 ps in the block, where the driver lay
  17 um from the spares. We did not try a pair placed nearer. A fix on a path with little slack may need
  its own choice of spare, which the description cannot yet make.
- The ECO configurations repeat the release configurations' modes, ports and settings, so a change to
  one must be made in the other by hand.
