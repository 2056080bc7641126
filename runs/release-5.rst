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

The block misses 1.3's power target by 0.02 mW, as signoff-top-8 found, so ``make signoff`` fails on
that goal. The own checks, the hand-off and the LEF and model comparisons were still running when this
record was written, and their results are not in it.

CI ran on the same commit in a fresh clone with an empty HOME: 11 passed, 0 failed.
