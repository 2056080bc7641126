signoff-top-6: the block's whole sign-off with spare cells and 1.0's pins
==========================================================================

The block with 765 spare cells in 45 clusters, the mended SRAM grid of drop-1, and its 161 west and east
pins drawn from 1.0's abstract (abstract-2), with the tile of signoff-5 inside it, on the tree of the
commit "Draw each frozen pin's shape as 1.0's abstract gives it". Both levels were built from an empty
build folder on this machine with ``TOOLS_THREADS=8``: the tile in 3.5 minutes, the block in 16.4.
Then::

    signoff run signoff/ring_tile.toml -j 6 -D build=build --record --out build/signoff/ring_tile
    signoff run signoff/monkfish_ring.toml -j 12 -D build=build --record --out build/signoff/monkfish_ring
    make -k TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final signoff-own signoff-own-bad

The tile's run took 28 minutes beside the block's layout and wrote the same 63 figures as signoff-5 (no
line of runs/signoff.csv changed)::

    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block's run took 50 minutes, beside the tile's ECO sign-off (eco-trial-2)::

    PASS  slack        90 of 90 items passed
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/tile/ring_link.sv:82: bit 2 of a constant inverted in 'if (rst) begin'
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       64 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monkfish_ring: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

From each run's report.json:

=================================  ================  =====================  ================
figure                             signoff-top-5     whole run of 06ffcb1   signoff-top-6
                                   (1.0)             (1.1, pins placed)     (1.1)
=================================  ================  =====================  ================
setup slack, every mode (ns)       +0.0429           +0.0209                +0.0162
hold slack, every mode (ns)        +0.0132           +0.0113                +0.0121
clock latency (ns)                 0.348                                    0.361
clock skew at the block's flops    0.038                                    0.044
port skew (ns)                     0.022                                    0.023
cell area, own cells (um2)         5,959.8           6,143.8                6,204.4
own cells after layout             43,005            45,273                 45,166
signal wire length (um)            645,705           651,615                649,663
power, saturated window (mW)       149.1             149.1                  149.3
IR drop (limit 1.8%)               1.45%             1.036%                 1.039%
die area (um2)                     83,871            83,871                 83,871 (goal 83,871)
coverage, lines and branches       99.7%, 99.4%      99.7%, 99.4%           99.7%, 99.4%
mutants caught, all / control      96.7%, 100%       96.7%, 100%            96.7%, 100%
=================================  ================  =====================  ================

The middle column is the last whole run before the pins were frozen, whose figures stand in
runs/signoff.csv at that commit; this record replaces it. The worst setup path is, as there, the engine
input ``eng3_in_tvalid`` into the tile (+16.2 ps at SS). The tile's own setup arc on that pin is tighter
than 1.0's since the tile's hold repair put a buffer on the path inside the tile (signoff-5). Paths of
the block's own logic have more slack than that.

The layout that this run judges is the second with frozen pins. The first had every pin in place but
60 M6 pins 1 nm too wide (abstract-2). Its placement differed, and its clock tree came out slower at
global routing, where the register tree's skew at FF read 65.8 ps (39.9 ps in this layout). Hold repair
on global routes then added 4,714 buffers, mostly on the engine output bits, and the block ended at
7.1% hold buffers. That layout was not signed off. This one has 3,260 hold buffers, 4.21% of its own
cell area, against 2.0% in 1.0. We have not found why the tree of one placement came out so much slower
than the other's.

Own checks
----------

``make signoff-own signoff-own-bad`` passed, 2.5 minutes, every bad input refused:

===========================================  ===========================  ===========================
check                                        1.0 (checks-2, flat-3)       1.1 (this run)
===========================================  ===========================  ===========================
scan shift, every chain of both levels       PASS                         PASS, tile 4 chains of
                                                                          1,390 to 1,391 flops, block
                                                                          32 of 1,597 to 1,599
MBIST through the TAP, final netlist         5,239 cycles, all pass       5,239 cycles, all pass
four-state reset, final block netlist        PASS                         PASS
throughput at ``SLOT_DEPTH`` 4, 5, 6, 7      4 and 7: 100%                100% at each
SLVT share, tile / block                     0% / 0%                      0% / 0%
hold buffers, tile / block                   6.23% / 2.01%                6.54% / 4.21%
drop in shift at TT, tile VDD / VSS          0.067% (worst rail)          0.054% / 0.068%
drop in shift at TT, block VDD / VSS         0.413% (worst rail)          0.301% / 0.220%
flat setup, every mode, SS                   +48.5 ps                     +26.0 ps
flat hold, every mode, FF                    +9.8 ps                      +9.1 ps
insertion, block pin to latest sink, SS/FF   391.3 / 239.5 ps             390.9 / 230.7 ps
skew over every sink, SS / FF                62.8 / 39.9 ps               77.5 / 39.8 ps
skew between flops, SS / FF                  42.2 / 28.7 ps               50.2 / 30.3 ps
insertion in a tile, SS / FF                 199.7 to 202.6 /             199.7 to 206.6 /
                                             116.4 to 119.0 ps            116.6 to 121.1 ps
skew in a tile, SS / FF                      13.8 / 13.3 ps               19.6 / 15.8 ps
===========================================  ===========================  ===========================

The latest sink at SS is a spare flop, ``spare_11_4_flop_1`` (367.0 ps), hung on the nearest leaf of its
neighbours' tree. It sets the block's skew between flops at SS (50.2 ps) and over every sink (77.5 ps,
from the SRAM clock pin of ``u_bank0.u_sram_hi`` at 289.5 ps). Both are within their 100 ps.
