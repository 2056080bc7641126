signoff-top-7: Release 1.2 signed off, the tile and the revised block
=====================================================================

``make signoff`` now builds 1.1's base of both levels, applies the revision's metal-only ECO to the
block (eco-revision-1), signs off the tile with ``signoff/ring_tile.toml`` and the revised block with
``signoff/monkfish_ring_eco.toml``, and runs our own checks on the revised block. We ran it in our build
folder, on the tree of the merge "CI runs the bench in the simulator, with the monitors of held crossing
data", with the figures recorded::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=12

It took 35.8 minutes and exited 0. A run before it, on the tree before the bump sources and the bench's
crossing checks were merged, passed every check and refused every bad input, and failed only the
record, since the revised block had no row in runs/signoff.csv yet (55.0 minutes beside four other
jobs). Its figures are not used.

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       19 of 19 items passed, 256 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS monkfish_ring_eco: 31 passed; not applicable: antenna, faults, record

The block's run covers the bench with the revision's patch (17 of 17), coverage, mutants, gate
simulation (24 of 24) and equivalence against the patched copy's synthesized netlist and RTL. Its goals
hold cells added, removed, resized and moved at 0, and all four read 0. Its frozen check compares the
revised DEF with 1.1's, with every layer from V4 up named.

The mutation check drew the same mutants as the base configuration's default draw and left the same
survivor, block 25 (the reset value of stop 6's link-in destination), which the verification note
argues is equivalent.

Figures
-------

========================================  =======================  =======================
figure                                    1.1 (signoff-top-6)      1.2 (this run)
========================================  =======================  =======================
tile setup / hold                         +47.0 / +9.1 ps          +47.0 / +9.1 ps
block setup / hold                        +16.2 / +12.1 ps         +16.2 / +12.1 ps
block power, saturated window             149.3 mW                 149.25 mW
block drop, saturated window              1.039% (old sources),    1.187% (VDD)
                                          1.187% (drop-2)
tile drop                                 0.330%                   0.330%
block's own cells, hold buffers           45,166, 4.21%            45,166, 4.21%
mutants, all / control                    96.7%, 100%              96.7%, 100%
========================================  =======================  =======================

The block's setup and hold are unchanged, since the worst paths lie elsewhere: ``eng3_in_tvalid`` into
the tile at SS, and a tile-to-block path at FF. The fix's own paths keep 290 ps or more
(eco-revision-1).

Own checks
----------

``make signoff-own signoff-own-bad`` ran inside ``make signoff`` with ``CHECK_TOP_LEVEL_DIR`` at the
revision's folder, so the netlist checks, shares, drop and chains read the revised block::

    SCAN PASS 32 chains, 51128 flops
    mbist: IDCODE 0x24d52001, expected 0x24d52001
    MBIST PASS 5239 ring cycles
    RESETX PASS
    chains: the revision's chains equal its base's (6745 lines)
    shares: monkfish_ring hold buffers 3260, 261.1 of 6204.4 um2, 4.21% of cell area (under 8.0%) PASS
    ir_shift: monkfish_ring VDD drop 2.500 mV, 0.357% of 0.70 V (at most 1.800%) ... PASS
    ir_shift: monkfish_ring VSS drop 1.980 mV, 0.283% of 0.70 V (at most 1.800%) ... PASS
    flat: func SS setup: WNS 25.9 ps, TNS 0.0 ps, 0 failing ends, worst eng3_in_tvalid -> u_tile3/... PASS
    flat: func FF hold: WNS 9.1 ps, TNS 0.0 ps, 0 failing ends, ... PASS
    gds-compare: PASS, the 13 base layers are equal; 40 other layers reported

Flat timing gives block insertion 390.9 / 230.9 ps (SS / FF), skew between flops 50.2 / 30.5 ps, over
every sink 77.5 / 40.0 ps, and 19.6 / 15.8 ps within a tile, as 1.1 gave within 0.2 ps. The drop in
shift counts the corrected bump sources (0.301% and 0.220% with the old ones in signoff-top-6). The
throughput runs gave 100% at ``SLOT_DEPTH`` 4 to 7.

Every bad input was refused, the new ones among them::

    checks: MBIST refused the netlist against the other release's IDCODE, as it must
    chains: the comparison refused the tile's chains in place of the block's, as it must
    gds-compare: FAIL, 12 of 13 base layers differ
    gds-compare: the comparison refused the moved cell on its base layers, as it must

Not run here
------------

The hand-off, the LEF comparison with 1.1 and the revision's bench on 1.1's netlist are separate
targets (handoff-2, eco-bench-1, release-4). The base configuration ``signoff/monkfish_ring.toml`` was
not run whole. Its bench, power and drop were run afterwards with ``--record`` (``--only
bench,power,ir``): all passed, the drop read 1.187% with the corrected sources, and none of its recorded
figures moved.
