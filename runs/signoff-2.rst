signoff-2: the tile's whole sign-off on tile-route-2
=====================================================

``signoff run signoff/ring_tile.toml -j 8 -D build=build`` on the tile of tile-route-2, with the engine
inputs' budget of -30 to 420 ps in its configuration. It took 8 minutes.

::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 20 (all): rtl/tile/ring_spill_port.sv:121: u_spill_port.fill_full stuck at 0 ...
            note: survivor 98 (control): rtl/tile/ring_spill_port.sv:118: u_spill_port.fill_almost_full stuck at 1
    PASS  record       65 of 65 items passed
    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

===============================  ===========  ===========
figure                           signoff-1    signoff-2
===============================  ===========  ===========
setup slack (ns)                 +0.036       +0.048
hold slack (ns)                  +0.0095      +0.0086
cell area (um2)                  2,967.5      2,999.3
power on the workload (mW)       9.93         10.09
IR drop on the workload          passes       0.32% (limit 0.6%)
clock skew at the flops (ns)                  0.014
coverage, lines and branches     100%, 100%   100%, 100%
mutants caught, all / control                 96.7%, 95.0%
===============================  ===========  ===========

The record check compared the figures with runs/signoff.csv from signoff-1 and found them within 2%, so
the file was not written again. Two mutants survived at the tile, and two more of the tile's logic at
the block (signoff-top-2). The bench got checks for three of the four afterwards (signoff-3).
