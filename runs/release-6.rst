release-6: Release 1.3 from a fresh clone, with the threshold recovery
======================================================================

A fresh clone of e4956ab (the ECO stage's threshold recovery of threshold-1 on top of db5a0d9) with an
empty build folder ran ``make release-views-1.2`` beside ``make signoff SIGNOFF_ARGS=--release``, then
the hand-off and its comparisons with 1.2. It started at 15:01:50 UTC.

- 1.2's views built from ad1bd20 in 671 s.
- ``SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults``, with goals 4 of 4 and record 65 of 65. Every figure equals release-5's: power 9.5216 mW,
  setup +48.3 ps, hold +9.8 ps.
- ``SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults``, with goals 5 of 5
  and record 66 of 66. Power 143.262 mW (release-5: 143.322 mW; goal at most 143.3), setup +40.0 ps
  (0.039975 ns), hold +12.7 ps (0.012696 ns), drop at saturated power 1.109%, cell area 6,017.7 um2,
  41,077 cells. The power split that sign-off gives: internal 28.529 mW, switching 5.519 mW, leakage
  1.042 mW of the table, against 28.581, 5.521 and 1.047 mW in signoff-top-8.

``make signoff`` exited 0 after 3,289 s. Every own check passed on the fresh build, with its bad inputs
refused: scan shift of both levels (4 chains and 5,561 flops, 32 chains and 51,128 flops), MBIST 5,239
cycles reading IDCODE 0x24D5_2001 (the stuck cell shows macro 5 failing at address 0), reset X,
throughput at ``SLOT_DEPTH`` 4 to 7, chains (tile 4 of 1,390 to 1,391, block 32 of 1,597 to 1,599, no
crossing without a lockup latch), SLVT 0%, the hold target (tile 2.43%, block 1.92%), the drop in shift
(tile 0.062%, block 0.352% VDD and 0.282% VSS) and flat timing (func SS setup +29.5 ps, func FF hold
+11.7 ps, insertion 430.2 ps, skew between flops 34.4 ps).

``make handoff`` (99 s) gave ``handoff: ring_tile PASS`` and ``handoff: monkfish_ring PASS``. ``make
handoff-lef-compare`` found both LEFs equal to 1.2's (``lef: ring_tile PASS outline, pins and supply pins
equal 1.2's`` and the same for monkfish_ring), and its bad inputs were refused. ``make
handoff-lib-compare`` listed the SS model against 1.2's. The AHB clock-to-output arcs lie 89.7 ps faster
to 295.3 ps slower than 1.2's (release-5: 113.2 faster to 282.5 slower); ``ahb_hrdata[1]`` rises at
1,343.3 ps (1.2: 1,344.3 ps), so the read data did not come back to 1.1's timing. The engine setup arcs
lie 53.9 ps under 1.2's at the median. The run ended at 15:58:46 UTC, 57 minutes in all.

Swapped cells most likely lie on AHB paths too, which would explain why those arcs moved against release-5 (not traced); each keeps
40 ps of setup in the ECO stage's timing, and the block's sign-off setup is unchanged.

CI ran on b6711ab (this record's commit, whose build files equal e4956ab's) in a fresh clone with an empty HOME: 11
passed, 0 failed, with the expected refusals of its bad inputs.
