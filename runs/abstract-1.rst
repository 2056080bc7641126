abstract-1: both levels' LEF and the block's SS model against Release 1.0
=========================================================================

Release 1.1 must keep the abstract that 1.0 handed off at both levels. ``make handoff-lef-compare``
builds 1.0's two LEFs and the block's SS model from the release commit in a worktree and build folder of
their own (``build/release-1.0``), and holds each level's LEF from ``make handoff`` to 1.0's. Outline,
every pin and the supply pins must be equal, shape for shape. An obstruction layer may change only where
``flow/handoff_obstructions.txt`` names it with a reason, and the list is empty. ``make
handoff-lib-compare`` lists the block's SS model against 1.0's on the engine, AHB and TAP ports.

This run is on the tree of the commit after the release, whose flow is 1.0's, so every comparison must
come out equal. It does not yet say anything about 1.1.

Runs
----

=========================================  ==========  =================================================
command                                    wall time   result
=========================================  ==========  =================================================
``make handoff TOOLS_THREADS=4``           9 min 41 s  every read-back check passed at both levels
``make handoff-lef-compare``, first call   7 min 19 s  both levels PASS, no difference
``make handoff-lef-compare``, second call  6 s         both levels PASS, 1.0's build redid nothing
``make handoff-lef-compare-bad``           4 s         both bad abstracts refused
``make handoff-lib-compare``               9 s         4,220 ports, 43,887 values, every change 0
=========================================  ==========  =================================================

``make handoff`` started from an empty build folder. In the first call of ``make handoff-lef-compare``
this checkout's views were already built, so its time is that of 1.0's build. The worktree was added
with ``git worktree add --detach``, and 1.0's make built the tile through routing with its SS and FF
views, and the block through its ECO with its LEF and SS model. Nothing else of the hand-off was run in
it. Both builds ran with 4 threads on a machine shared with other runs.

::

    lef: ring_tile 1625 pins, supply pins VDD VSS, 10 obstruction layers
    lef: ring_tile PASS outline, pins and supply pins equal 1.0's
    lef: monkfish_ring 4292 pins, supply pins VDD VSS, 13 obstruction layers
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.0's

After the first call no file of this checkout's build folder outside ``build/release-1.0`` was newer
than the call's start, and 1.0's worktree showed no change in ``git status``.

Repeatability
-------------

The two LEFs and the block's SS model of this build, of the release worktree's build, of the hand-off in
``/var/cache/monkfish/build/handoff`` and of the fresh clone of release-2 are equal byte for byte
(``cmp``). The comparison passed on each pair it was run on, so the flow gives the same abstract and
model from the same tree, and a difference on 1.1 comes from 1.1.

Bad inputs
----------

``make handoff-lef-compare-bad`` takes two copies of the tile's LEF. In the first, the shape of
``eng_in_tvalid`` is moved 0.144 um in x, and it is compared with 1.0's. In the second, the last
obstruction layer (M6) is taken out, and it is compared with the tile's own LEF with no layer listed.
Each must fail on that difference alone::

    lef: ring_tile FAIL pin eng_in_tvalid: ports differ, 1.0 has M3 RECT 28.332 84.11 28.35 84.51, now M3 RECT 28.476 84.11 28.494 84.51
    lef: ring_tile FAIL 1 difference from 1.0's abstract
    handoff: the comparison refused the abstract with eng_in_tvalid moved, as it must
    lef: ring_tile FAIL obstruction M6: 0 shapes added (0 um2), 1 removed (4814.5347 um2), with no reason listed
    lef: ring_tile FAIL 1 difference from 1.0's abstract
    handoff: the comparison refused the abstract without its M6 obstruction, as it must

With the comparison replaced by ``true`` the bad target failed, as it must. By hand, the comparison also
failed a copy with ``VDD`` turned to ``USE SIGNAL`` (naming the supply pin) and a copy with an unknown
``DENSITY`` statement (naming the line). With M1 listed, a copy without the M1 obstruction passed with
the change shown as allowed.

SS model against 1.0
--------------------

Each line of the full list (``build/handoff/work/release/monkfish_ring_ss.txt``) gives a port and an arc
or pin value, 1.0's figure, the new one, the change of the table's middle entry and the largest change of
any entry. The summary takes rise and fall together, in ps and fF. Some of its lines::

    interface  value                         count       min    median       max   largest
    AHB        setup_rising                     54    +0.000    +0.000    +0.000    +0.000
    TAP        falling_edge                      8    +0.000    +0.000    +0.000    +0.000
    engine     capacitance                   12384    +0.000    +0.000    +0.000    +0.000
    engine     rising_edge                    8192    +0.000    +0.000    +0.000    +0.000
    engine     setup_rising                   4048    +0.000    +0.000    +0.000    +0.000
    liberty: 4220 ports in both models, 43887 values compared, 0 in one model only

The TAP ports are ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tap_tms``, ``tck`` and ``trst_n``. On a copy
of the model with ``tap_tdi``'s capacitance raised by 0.2 fF and one entry of its setup table by 10 ps,
the list showed both (``+0.2000`` and ``+10.00``). A copy cut short failed with ``liberty: FAIL ... the
file ends inside a group``.

Not checked
-----------

- 1.1 has not been compared. The lead reruns both targets on 1.1's build.
- The listing of the model has no verdict. It fails only on a file that it cannot read, on other units or
  on no matching port, and has no bad-input target. It reads the SS model alone, and no power or leakage.
- Where the two tables of an arc have other indices, the middle entries stand at other slews and loads,
  and the list says ``indices differ`` instead of a largest change.
- An obstruction's area is the sum of its shapes, so overlapping shapes are counted twice.
- The comparison reads the LEF text, not the GDS. Shapes are compared exactly in microns, and two files
  with other database units fail on the units.
- 1.0's make runs without this make's flags and ``BUILD``, but with the rest of the caller's environment.
  A variable set there, such as ``FLOW_PLATFORM_DIR``, reaches 1.0's build too.
- A dry run (``make -n``) rewrites 1.0's build log with the commands it would run.
- Only the tile has bad abstracts. The block's LEF goes through the same script.
