eco-bench-1: the revision's bench on Release 1.1's final netlist
================================================================

The revision raises ``ID`` to 0x4D4B_5202 and ``IDCODE`` to 0x24D5_2001, and its bench patch changes the
bench's two expected values alike. Until the revision is built, the patched bench can only be seen to
fail on 1.1's netlist, which still holds 0x4D4B_5201 and 0x14D5_2001. ``make eco-bench-old-netlist``
applies the patch to a copy of ``tb/`` and runs ``registers``, ``reset``, ``reset_sweep`` and ``trst``
(with its stuck cell) in the four-state simulator on the block's final netlist with the tile's final
netlist in all eight places, the SRAM model and the kit's cell models, as the own netlist checks
assemble them. The target passes only if every run is built, gives a verdict and fails, if each
``BENCH ERROR`` line is one of the bench's messages for a read of 1.1's ``ID`` or ``IDCODE`` and the
run's error count equals those lines (the bench prints only its first 40 errors), and if
the runs that read ``ID`` (``registers``, ``reset``, ``reset_sweep``) and those that read ``IDCODE``
(``trst``, ``reset``, ``reset_sweep``) each show it.

The netlists were copies of Release 1.1's ``monkfish_ring/final.v`` and ``ring_tile/final.v`` from a
build of the release, in our build folder. They were not rebuilt here, and we did not compare them with
release-3's. The bench was that of this branch, with the hold
monitors, which have nothing to bind to in a netlist. We ran::

    make eco-bench-old-netlist ECO_OLD_TOP_NETLIST=<build>/release11/monkfish_ring/final.v \
        ECO_OLD_TILE_NETLIST=<build>/release11/ring_tile/final.v

Patched bench
-------------

The target passed in 8.2 s. Each run compiles the netlists afresh, and its time below includes that::

    eco-bench: test=registers    exit 0, BENCH FAIL (3 errors), 3 ID and 0 IDCODE of 3 errors,  1616 ms
    eco-bench: test=reset        exit 0, BENCH FAIL (2 errors), 1 ID and 1 IDCODE of 2 errors,  1595 ms
    eco-bench: test=reset_sweep  exit 0, BENCH FAIL (7 errors), 2 ID and 5 IDCODE of 7 errors,  3027 ms
    eco-bench: test=trst+...     exit 0, BENCH FAIL (8 errors), 0 ID and 8 IDCODE of 8 errors,  1845 ms
    eco-bench: every run failed on ID and IDCODE alone, as the revision's bench must on 1.1's netlist

An earlier call of the same target gave the same lines in 12.4 s.

The failing lines, one of each message::

    BENCH ERROR t=118600 ring cycle 126: ID (0x000) reads 0x4d4b5201, expected 0x4d4b5202 under mask 0xffffffff
    BENCH ERROR t=707350 ring cycle 750: back-to-back read 2 of 0x000 gave 0x4d4b5201, expected 0x4d4b5202
    BENCH ERROR t=743600 ring cycle 789: ID after a write (0x000) reads 0x4d4b5201, expected 0x4d4b5202 ...
    BENCH ERROR t=1448600 ring cycle 1536: read of ID in the first cycle after the fabric reset: 0x4d4b5201, ...
    BENCH ERROR t=851100 ring cycle 903: ID after a minimum fabric reset (0x000) reads 0x4d4b5201, ...
    BENCH ERROR t=2573700 ring cycle 2729: IDCODE after TRST reads 0x14d52001
    BENCH ERROR t=4133700 ring cycle 4384: IDCODE after three minimum resets reads 0x14d52001
    BENCH ERROR t=12283700 ring cycle 13026: IDCODE scan of 64 bits gave 0x76e31b6b14d52001
    BENCH ERROR t=20823700 ring cycle 22083: IDCODE after Test-Logic-Reset by TMS reads 0x14d52001

``trst`` found the stuck cell in the four upper macros as on the RTL, so its memory test passed on the
netlist, and no other check failed in any of the four runs.

Bad inputs
----------

With ``ECO_OLD_PATCH=`` the bench runs unpatched. All four runs then passed on the netlist, and the target
failed, as it must::

    eco-bench: test=registers    exit 0, BENCH PASS, 0 ID and 0 IDCODE of 0 errors,  1130 ms
    eco-bench: test=registers passed on the old netlist
    ...
    eco-bench: not every run was built and failed on ID and IDCODE alone
    make: *** [tb/eco_bench.mk:33: eco-bench-old-netlist] Error 1

With an empty file as the tile's netlist, no run was built (``no module ... is named ring_tile``), and
the target failed on each run with ``was not built or gave no verdict``. With a netlist path that does
not exist it stopped at once with ``eco-bench: no netlist``.

============================  ===============  =============  ============
bench and netlist             runs failing     target         time
============================  ===============  =============  ============
patched, 1.1's netlists       4 of 4           passes         8.2 s
unpatched, 1.1's netlists     0 of 4           fails          7.6 s
patched, empty tile netlist   4 of 4 unbuilt   fails          1.0 s
============================  ===============  =============  ============

What is left open
-----------------

- The revision itself was not built, so the patched bench has not been seen to pass on a netlist with the
  new values. The RTL patch was not applied here.
- The runs are four of the twelve and start from X with the simulator's seed 1 only. They run in the
  four-state simulator, not in Verilator as sign-off's gate simulation does.
