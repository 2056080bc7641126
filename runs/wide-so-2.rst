wide-so-2: the derivative signed off on its development build
==============================================================

The derivative's second layout (wide-hold-1, attempt 2: the ECO stage's hold margin at 13.7 ps and no
margin on global routes) was signed off in the main build folder, in three runs:

1. ``signoff run signoff/monkfish_ring_wide.toml -j 10 --record`` (26 min 36 s): every check passed but
   ``levels``, and the run wrote the derivative's 64 figures to ``runs/signoff.csv``. ``levels`` failed
   because the standard tile's sign-off run in the folder was older than the new bench::

       fail ring_tile: build/signoff/ring_tile/report.json says PASS, but changed since:
       build/tree/rtl/top/bank_controller.sv, ... mbist_sequencer.sv, ... register_block.sv, ... tap_controller.sv

2. ``signoff run signoff/ring_tile.toml -j 10 --release``: ``SIGNOFF PASS ring_tile: 28 passed``, its
   record passing (65 of 65), setup +50.2 ps, hold +10.9 ps, 9.591 mW, as in release-8.
3. ``signoff run signoff/monkfish_ring_wide.toml -j 10 --release`` (24 min 3 s)::

       PASS  goals        5 of 5 items passed, 0 s
       SIGNOFF PASS monkfish_ring_wide: 31 passed; not applicable: frozen, antenna, faults

The settings file of this build differs from the committed one in two comments alone.

=====================================  =============================  ==========================
figure                                 derivative (run 3)             goal or limit
=====================================  =============================  ==========================
setup at SS, every mode                +40.6 ps                       at least +30 ps
hold at FF, every mode                 +12.8 ps                       at least +12.1 ps
power, saturated window                115.71 mW                      at most 116.5 mW
drop at 1.25 times that power          1.089% VDD, 0.977% VSS         1.8%
clock latency, skew, slew (sign-off)   397.3 ps, 50.2 ps, 37.3 ps
port skew                              25.0 ps                        47.2 ps (5% of the period)
mutants                                29 of 30, 20 of 20 control     85% and 70%
coverage                               99.74% lines, 99.35% branches  90%
DRC                                    0 (258 rules, sampled windows)
=====================================  =============================  ==========================

The router's own reports on the same layout read +27.1 ps setup at SS (a tile's path to
``scan_out[22]`` in func, against the port budget of 424 ps) and +13.8 ps hold at FF; sign-off read
13.5 ps more setup and 1.0 ps less hold. The measured margin of 13.7 ps allowed 0.6 ps for the second.

Own checks
----------

In a make of the derivative's level on this layout: scan shift (``SCAN PASS 32 chains, 51048 flops``),
MBIST through the TAP on the final netlist (3,860 ring cycles, IDCODE 0x14D5_7001, macros 0 to 3
passing), reset X, chains (32 of 1,595 to 1,596 cells, 0.06% apart, 34 lockup latches), IR drop in shift
(block 0.269% VDD, 0.167% VSS), flat timing at 943 ps in every mode (setup +40.6 ps at SS, hold +11.1 ps
at FF, insertion 442.4 ps, skew 49.8 ps, 36.7 ps in each tile, insertion in a tile 216.9 to 230.4 ps) and
the SRAM derate all passed, and each refused its bad input. The cell shares failed on the hold target::

    shares: monkfish_ring_wide SLVT 0 of 42308 cells, 0.00% (at most 32.0%) PASS
    shares: monkfish_ring_wide hold buffers 3134, 261.1 of 5757.0 um2, 4.54% of cell area (under 8.0%) PASS
    shares: monkfish_ring_wide hold target 4.54% of cell area (at most 3.0%) FAIL

Not done
--------

- This is not a release run: the build folder holds earlier stages and runs.

The standard block's configuration at 1.06 GHz was run again afterwards in the same folder, on Release
1.4's layout with the new RTL, bench and scripts (``signoff run signoff/monkfish_ring.toml -j 10
--release``, 23 min 8 s): ``SIGNOFF PASS monkfish_ring: 31 passed``, record 66 of 66, setup +128.1 ps,
hold +15.4 ps, 143.76 mW, drop 1.118% VDD and 0.987% VSS, as in release-8.
- The hand-off (``make handoff``, its read-back and bad input, the LEF comparisons against the
  standard's LEF and Release 1.4's, and the SS model's listing against the standard's) ran on this
  layout's final database in a build folder of its own, before these sign-off runs.

The 1.2 GHz tile's configuration, run next (``signoff run signoff/ring_tile_1200.toml -j 10 --release``),
failed: ``SIGNOFF FAIL ring_tile_1200 (not signed off): 23 passed; failed: bench, coverage, mutants,
gatesim, record``. Its bench's ``starve_ring`` run at 833 ps reported::

    BENCH ERROR t=24674593 ring cycle 29621: eng_in_tready 11111111 while ring_rst_n is low
    BENCH ERROR t=24674593 ring cycle 29621: ring came up 581 cycles after ring_rst_n rose

during the reserved runs at stop 4, and the record misses 21 figures that the failed run did not print.
The same run passes at 943 ps. Its cause was not found.
