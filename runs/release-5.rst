release-5: Release 1.3 from a fresh clone
=========================================

A fresh clone of db5a0d9 (the commit whose README first says "Release 1.3") with an empty build folder
ran ``/var/cache/monkfish/release5_run.sh``: ``make release-views-1.2`` beside ``make signoff
SIGNOFF_ARGS=--release``, then the hand-off and its comparisons with 1.2. It started at 09:25:32 UTC.

- 1.2's views built from ad1bd20 in 842 s.
- ``SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults``, with goals 4 of 4 and record 65 of 65.
- ``SIGNOFF FAIL monkfish_ring (not signed off): 30 passed; failed: goals; not applicable: frozen,
  antenna, faults``, with ``fail power_mw: 143.32 (at most 143.3)`` and record 66 of 66. Every figure
  equals signoff-top-8's: power 143.32 mW, setup +40.0 ps, hold +12.7 ps, drop 1.109%.

The block misses 1.3's power target by 0.02 mW, as signoff-top-8 found, so ``make signoff`` ended with
exit 2 after 3,131 s, on that goal alone. make ran on past it (``make -k``), and every own check passed
on the fresh build: scan shift of both levels (4 chains and 5,561 flops, 32 chains and 51,128 flops),
MBIST 5,239 cycles, reset X, chains, the hold target (tile 2.43%, block 1.92%), the drop in shift (tile
0.062%, block 0.352%) and flat timing, with every bad input refused.

``make handoff`` (94 s) gave ``handoff: ring_tile PASS`` and ``handoff: monkfish_ring PASS``. ``make
handoff-lef-compare`` found both LEFs equal to 1.2's (``lef: ring_tile PASS`` and ``lef: monkfish_ring
PASS ... equal 1.2's``), its bad inputs were refused, and ``make handoff-lib-compare`` listed the SS
model against 1.2's as handoff-3 gives it. The run ended at 10:19:44 UTC, 54 minutes in all.

CI ran on the same commit in a fresh clone with an empty HOME: 11 passed, 0 failed.
