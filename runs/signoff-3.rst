signoff-3: the tile's whole sign-off with the bench's new checks
=================================================================

``signoff run signoff/ring_tile.toml -j 12 -D build=build`` on the tile of tile-route-2, after the bench
got its checks for the surviving mutants and its stuck-cell MBIST session (the verification note). The
layout is that of signoff-2. It took 7 minutes.

::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 440 s
            note: survivor 20 (all): rtl/tile/ring_spill_port.sv:121: u_spill_port.fill_full stuck at 0 ...
    PASS  record       65 of 65 items passed
    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

===============================  ===========
figure                           signoff-3
===============================  ===========
setup slack (ns)                 +0.0478
hold slack (ns)                  +0.0086
clock latency (ns)               0.183
clock skew at the flops (ns)     0.014
cell area (um2)                  2,999.3
power on the workload (mW)       10.09
IR drop on the workload          0.32% (limit 0.6%)
coverage, lines and branches     100%, 100%
mutants caught, all / control    96.7%, 100%
===============================  ===========

Survivor 98 of signoff-2 is now caught by ``bank_collision``. Survivor 20 changes a term that is always
0, because ``spill_allowed`` keeps the fill below 128, so no port shows it.
