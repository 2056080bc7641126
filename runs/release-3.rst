release-3: Release 1.1 from a fresh clone
=========================================

In a fresh clone of the release commit 0c97c5733e9db444c32709fe36e852add4854a4d ("README: Release 1.1,
with 1.0's and 1.1's figures side by side, the spare cells, what 1.0 left open and what stays open"),
with an empty build folder, a script ran in this order (times UTC, wall time):

=========================================================================  ===========  ===========  ====
command                                                                    start        wall time    exit
=========================================================================  ===========  ===========  ====
``make release-views TOOLS_THREADS=3`` (1.0's views, beside make signoff)  20:53:26     24 min 4 s   0
``make signoff SIGNOFF_ARGS=--release SIGNOFF_WHOLE_JOBS=12``              20:53:26     88 min 26 s  0
``make handoff``                                                           22:21:52     3 min 28 s   0
``make handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare``   22:25:20     60 s         0
``make eco-trial eco-trial-bad``                                           22:26:20     86 s         0
``make signoff-eco-tile SIGNOFF_JOBS=5``, beside the next                  22:27:46     12 min 56 s  0
``make signoff-eco-block SIGNOFF_JOBS=8``                                  22:27:46     31 min 49 s  0
=========================================================================  ===========  ===========  ====

The script took 126 minutes in all, from 20:53:26 to 22:59:35. make signoff ran beside CI on the same commit (ci-5, at a lower priority) and, for its first 44
minutes, beside the block's ECO sign-off of eco-trial-2, so its time is longer than release-2's 38
minutes.

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults
    checks: the scan shift check refused the tile with a flop left out, as it must
    checks: MBIST reported macro 5 failing at address 0 and no other macro, as it must
    checks: the reset check refused the block with ahb_hresp unknown, as it must
    checks: the throughput check refused the half-rate ingress, as it must
    checks: the share check refused the SLVT tile and the tightened hold limit, as it must
    checks: the drop check refused the tile's tightened limit and the block's single feed, as it must
    checks: flat timing refused the block with the parasitics of u_tile3 left out, as it must
    handoff: ring_tile PASS
    handoff: monkfish_ring PASS
    lef: ring_tile PASS outline, pins and supply pins equal 1.0's
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.0's
    handoff: the comparison refused the abstract with eng_in_tvalid moved, as it must
    handoff: the comparison refused the abstract without its M6 obstruction, as it must
    eco: the stage refused a change with no spare of its kind, as it must
    SIGNOFF PARTIAL ring_tile_eco (not signed off): 6 passed; not run: lock, design, ...
    SIGNOFF PARTIAL monkfish_ring_eco (not signed off): 6 passed; not run: lock, design, ...

The two ECO runs passed frozen, equiv, routing, drc, lvs and slack, each with its own --out under
``build/signoff_eco``, with worst slacks of +47.0 / +9.1 ps (tile) and +16.2 / +12.1 ps (block), as in
eco-trial-2. SIGNOFF PARTIAL is what ``--only`` gives.

Under the release bars each whole run compared its figures with runs/signoff.csv and passed (record: 65
of 65 at the tile, 66 of 66 at the block). Every figure of both report.json files equals that of
signoff-5 and signoff-top-6 (tile +47.0 ps setup, +9.1 ps hold, 10.14 mW; block +16.2 ps setup,
+12.1 ps hold, 149.3 mW, drop 1.039%), apart from the run times. The ECO stage chose the same spares as
in eco-trial-2 and touched the same layers, in 7.4 s at the tile and 22.6 s at the block. The MBIST run
of the hand-off gave 5,239 cycles with every macro passing, and 1.0's SS model was listed as in
abstract-2.

CI ran in another fresh clone of the same commit with an empty HOME: 10 passed, 0 failed (ci-5).
