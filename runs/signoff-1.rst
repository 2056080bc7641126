signoff-1: the tile's whole sign-off
====================================

``signoff run signoff/ring_tile.toml -D build=build --record`` on the routed tile of tile-route-1, with
the bench of bench-3. It is the first whole run of a level to pass.

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 54 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  ir           2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       63 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ring_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

===============================  ===========
figure                           signoff-1
===============================  ===========
setup slack (ns)                 +0.036
hold slack (ns)                  +0.0095
cell area (um2)                  2,967.5
power on the workload (mW)       9.93
signal wire length (um)          120,152
coverage, lines and branches     100%, 100%
===============================  ===========

Before it, the first whole run on this layout failed drc (two markers from the router's own M1 patches),
electrical (31 ports without a buffer) and equiv (undeclared scan); tile-route-1 gives the fixes. A
second run failed bench, coverage, gatesim and mutants, because the bench was being changed during it,
and record, which needs this run's figures. The figures in runs/signoff.csv come from this run.

What this does not cover: the tile at the block, which has had no sign-off run (top-route-1), and flat
timing across the hierarchy, which sign-off does not judge.
