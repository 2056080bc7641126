signoff-4: the tile's whole sign-off on the power window
========================================================

``signoff run signoff/ring_tile.toml --record -j 12 --out build/signoff/ring_tile`` on the layout of
signoff-3, which a rebuild of the tile's flow gave again byte for byte (the final DEF, GDS, LEF and the
three Liberty views have the hashes that signoff-3 read). The configuration now takes power and drop over
the workload's saturated window (777.3 to 4,549.3 ns), the size check counts against the planned 12,000
cells, and the die area is a goal. The bench is that of draws-1. The run took 7 minutes.

::

    PASS  power        3 of 3 items passed
            note: activity is counted from 777.3 to 4549.3 ns of the run's 5982.69
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 20 (all): rtl/tile/ring_spill_port.sv:121: u_spill_port.fill_full stuck at 0
    N/A   record       63 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A run with ``--release`` on the same layout and configuration, before the record was written, failed
only the record, on the power that the window had moved (10.241 mW against 9.931 mW recorded).

================================  ================  ================
figure                            signoff-3         signoff-4
================================  ================  ================
setup slack, every mode (ns)      +0.0478           +0.0478
hold slack, every mode (ns)       +0.0086           +0.0086
power (mW)                        9.93, whole run   10.24, window
IR drop                           0.32%             0.326% (limit 0.6%)
die area (um2)                    4,814.5           4,814.5 (goal 4,815)
cells at synthesis                11,708            11,708 (planned 12,000, at most 24,000)
coverage, lines and branches      100%, 100%        100%, 100%
mutants caught, all / control     96.7%, 100%       96.7%, 100%
================================  ================  ================
