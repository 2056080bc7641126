eco-trial-2: the metal-only ECO trial on Release 1.1's databases
=================================================================

eco-trial-1 tried the ECO stage on databases of an earlier tree. This run repeats the trial on the final
databases of signoff-5 and signoff-top-6, on the tree of the commit "Draw each frozen pin's shape as
1.0's abstract gives it", with the same two changes: an inverter pair from the nearest spares in front
of the D pin of ``u_decision.decision_deliver`` in the tile and of ``u_registers.dirty_q`` in the
block's register block. Each level's ECO is built in its own folder (``build/eco/ring_tile``,
``build/eco/monkfish_ring``) and signed off into its own (``build/signoff_eco/...``), outside the
release's databases. We ran::

    make eco-trial eco-trial-bad TOOLS_THREADS=2
    signoff run signoff/ring_tile_eco.toml --only frozen,equiv,routing,drc,lvs,slack -j 3 -D build=build \
        --out build/signoff_eco/ring_tile
    signoff run signoff/monkfish_ring_eco.toml --only frozen,equiv,routing,drc,lvs,slack -j 4 -D build=build \
        --out build/signoff_eco/monkfish_ring

``make eco-trial`` took 80 s for both levels and the bad change, the block's synthesized netlist
rewritten with the same content, since its stamp carried another thread count. The tile's ECO sign-off
ran beside the block's whole run, and the block's beside the own checks.

The change
----------

=================================  ============================================  ============================================
                                   ring_tile                                     monkfish_ring
=================================  ============================================  ============================================
spares used                        ``spare_3_2_inv_1`` (44.064, 28.215 um),      ``spare_6_4_inv_0`` (129.492, 95.445 um),
                                   ``spare_3_2_inv_0`` (43.848, 28.215 um)       ``spare_6_4_inv_1`` (129.708, 95.445 um)
nets changed                       ``_10765_``, ``eco_deliver_n`` (new),         ``_22596_``, ``eco_dirty_n`` (new),
                                   ``eco_deliver`` (new), ``spare_3_2_low``      ``eco_dirty`` (new), ``spare_6_4_low``
register D to its spare            5.43 um                                       6.45 um
driver to its spare                ``_16833_/Y``, 37.41 um                       ``_33015_/Y``, 6.20 um
spare to spare                     0.29 um                                       0.14 um
layers touched                     M1 to M6, V1 to V5                            M1 to M4, V1 to V3
nets rerouted, other nets moved    4, 0                                          4, 0
cells added, removed, moved        0                                             0
stage run time                     6.4 s                                         25.6 s
=================================  ============================================  ============================================

Distances are Manhattan between pin centres, from the stage's log. In the tile the driver of the D net
lies 37 um from the register, so the spares, chosen by the register's side, leave most of that wire on
the driver's side, which the router took up to M6.

Timing at the moved pin, func, from the stage's log (extracted wires, setup at SS, hold at FF):

===============  ================  ================  ================  ================
                 tile setup (ps)   tile hold (ps)    block setup (ps)  block hold (ps)
===============  ================  ================  ================  ================
before           294.8             69.3              2,128.1           62.1
after            262.4             82.9              2,103.2           71.8
===============  ================  ================  ================  ================

Sign-off
--------

The tile's ECO configuration, 23 minutes::

    PASS  frozen       15 of 15 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  equiv        5 of 5 items passed, 184 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  slack        45 of 45 items passed, 713 s
    PASS  drc          3 of 3 items passed, 1372 s
    SIGNOFF PARTIAL ring_tile_eco (not signed off): 6 passed; not run: lock, design, ...

with worst slacks of +47.0 ps setup and +9.1 ps hold, those of the frozen tile in signoff-5.

The block's ECO configuration, 63 minutes beside the own checks and, from its drc on, the release run
(release-3), which slowed its drc to 63 minutes from eco-trial-1's 25::

    PASS  equiv        6 of 6 items passed, 295 s
    PASS  frozen       13 of 13 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  slack        90 of 90 items passed, 1077 s
    PASS  routing      6 of 6 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 3765 s
    SIGNOFF PARTIAL monkfish_ring_eco (not signed off): 6 passed; not run: lock, design, ...

with worst slacks of +16.2 ps setup (+16.235 against the frozen block's +16.222, on the same engine
input path away from the change) and +12.1 ps hold, as in signoff-top-6.

``make eco-trial-bad`` asked for a ``mux2``, which no cluster holds, and the stage stopped with ``eco:
the stage refused a change with no spare of its kind, as it must``.

SIGNOFF PARTIAL is the verdict that ``--only`` gives: neither ECO is signed off as a whole run. The
release run (release-3) repeats the trial and its sign-off in a fresh clone.

What was not checked
--------------------

As in eco-trial-1: DRC ran on the sampled windows only, and we did not check that every segment of the
rerouted nets lies in one; the bench, crossings, power and drop were not run on the ECO databases, and
the trial keeps the logic, so equiv stands for the function; the stage times the moved pins in func
only, where sign-off's slack check covers every mode.
