signoff-top-5: the block's whole sign-off with the SRAM lead of 35 ps
=====================================================================

``signoff run signoff/monkfish_ring.toml --record -j 12 --out build/signoff/monkfish_ring`` on the block
routed again with the SRAM clock pins aimed 35 ps ahead of the mean flop instead of 65 (flat-3), with the
tile of signoff-4 inside it. Power and drop are taken over the workload's saturated window, each tile
counting with the 10.24 mW of its own windowed run, and the die area is a goal. The bench is that of
draws-1. The run took 23 minutes.

::

    PASS  slack        90 of 90 items passed
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        5 of 5 items passed
            note: activity is counted from 777.3 to 4549.3 ns of the run's 5982.69
            note: each ring_tile counts with the 10.24 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/tile/ring_link.sv:82: bit 2 of a constant inverted in 'if (rst)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 174 of the die's 870 windows; --seed draws others
    PASS  goals        2 of 2 items passed
    N/A   record       64 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monkfish_ring: 30 passed; not applicable: frozen, antenna, faults, record

=================================  ================  ================
figure                             signoff-top-4     signoff-top-5
=================================  ================  ================
setup slack, every mode (ns)       +0.0318           +0.0429
hold slack, every mode (ns)        +0.0103           +0.0132
clock latency (ns)                 0.352             0.348
clock skew at the block's flops    0.039             0.038
port skew (ns)                     0.023             0.022
cell area, own cells (um2)         6,028.9           5,959.8
own cells after layout             43,601            43,005
signal wire length (um)            646,866           645,705
power (mW)                         147.7, whole run  149.1, window
IR drop                            1.03%             1.45% (limit 1.8%)
die area (um2)                     83,871            83,871 (goal 83,871)
coverage, lines and branches       99.7%, 99.4%      99.7%, 99.4%
mutants caught, all / control      96.7%, 100%       96.7%, 100%
=================================  ================  ================

The worst drop lies on VSS, at a clock buffer of the spine (``clkbuf_leaf_83_ring_clk``, 215.5,
192.8 um), and power-1 separates what the window did from what the new layout did.
