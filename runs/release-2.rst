release-2: Release 1.0 from a fresh clone
=========================================

In a fresh clone of the release commit "Count the scan flops from the netlist's absolute path, since the
simulation runs in its own folder", with an empty build folder: ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_WHOLE_JOBS=12``, which runs both whole sign-off runs with the release bars, then ``make
handoff``. It started at 12:41 and ended at 13:21 UTC: 38.4 minutes for make signoff (exit 0) and 75 s
for make handoff (exit 0)::

    SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults
    checks: the scan shift check refused the tile with a flop left out, as it must
    checks: flat timing refused the block with the parasitics of u_tile3 left out, as it must
    handoff: ring_tile PASS
    handoff: monkfish_ring PASS

Under the release bars the record was compared and passed at both levels. The figures equal those of
signoff-4 and signoff-top-5: tile +47.8 ps setup, +8.6 ps hold, 10.24 mW; block +42.9 ps setup,
+13.2 ps hold, 149.1 mW. Every own check passed and every bad input was refused. A first attempt at
this commit's parent was stopped in the tile's sign-off, after the scan shift checks were seen to count
no flops (checks-2); the fix is the release commit.

CI ran in a fresh clone of the same commit with an empty HOME: 10 passed, 0 failed, in 627 s (ci-4).
