signoff-top-4: the block's whole sign-off passes
=================================================

``signoff run signoff/monkfish_ring.toml -j 12 -D build=build --record`` on the block routed by the
final flow, with the tile of signoff-3 inside it. The block is that of top-route-3 with the two fixes of
signoff-top-3 to its grid: the M7 straps run to the die edge, and the outermost rows on the north and
south edges are taken out. It is the block's first passing run, and it took 27 minutes.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    26 of 26 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
            device was extracted
    PASS  electrical   25 of 25 items passed
    PASS  slack        90 of 90 items passed
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/tile/ring_link.sv:82: bit 2 of a constant inverted in 'if (rst)
            begin', in the logic of u_tile6.u_link.link_in_dest
    PASS  drc          3 of 3 items passed
            note: the deck ran on 174 of the die's 870 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       64 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monkfish_ring: 30 passed; not applicable: frozen, antenna, faults, record

=================================  ================
figure                             signoff-top-4
=================================  ================
setup slack, every mode (ns)       +0.0318
hold slack, every mode (ns)        +0.0103
clock latency (ns)                 0.352
clock skew at the block's flops    0.039
port skew (ns)                     0.023
die (um)                           281.88 x 297.54
cell area, own cells (um2)         6,028.9
cells of both levels               111,156
signal wire length (um)            646,866
power on the workload (mW)         147.7
IR drop on the workload            1.03% (limit 1.8%)
coverage, lines and branches       99.7%, 99.4%
mutants caught, all / control      96.7%, 100%
throughput in the bench            100%
=================================  ================

The run wrote the block's figures to runs/signoff.csv, which the record check compares from now on.
Power and IR drop count each tile at its own run's power and each macro at 4 mW, and the SRAM macro's
timing view is typical only, so paths through it are estimates. The sign-off figures are the block's
own; flat-2 times both levels as one.
