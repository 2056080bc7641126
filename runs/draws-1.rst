draws-1: second and third mutant draws at both levels
=====================================================

We ran the mutation check with seeds 7 and 11 at both levels, each alone at ``-j 4`` with its own output
folder, for example ``signoff run signoff/ring_tile.toml --only mutants --seed 7 -j 4 --out
/var/cache/monkfish/draws/tile_mutants_s7``. Every draw passed its bars, but 14 mutants survived. The
bench then got new checks, and the four draws and the default draw of each level were run again on the
changed bench.

Scores
------

Each cell gives the mutants caught of those drawn, and in brackets those that the check proved equivalent
and replaced.

=======  =======  ================  ================  ================  ================
level    seed     all, before       control, before   all, after        control, after
=======  =======  ================  ================  ================  ================
tile     default  29 of 30          20 of 20 (1)      29 of 30          20 of 20 (1)
tile     7        29 of 30          20 of 20 (1)      30 of 30          20 of 20 (1)
tile     11       28 of 30          19 of 20          29 of 30          19 of 20
block    default  29 of 30          20 of 20 (1)      29 of 30          20 of 20 (1)
block    7        26 of 30          16 of 20 (1)      28 of 30          19 of 20 (1)
block    11       27 of 30          20 of 20          29 of 30          20 of 20
=======  =======  ================  ================  ================  ================

The default draws' "before" figures are those of the verification note, from signoff-3 and
signoff-top-4. The runs took 96 s and 142 s for the tile's draws and 569 s and 387 s for the block's
before the change, and 115 s, 169 s, 126 s (default), 450 s, 296 s and 372 s (default) after it.
The block's seed 7 "after" figures are those of a later rerun with the ``reserved_run`` phase (380 s,
below). The first rerun after the other checks gave 27 of 30 and 19 of 20.

::

    tile s11:  note: survivor 3 (all): rtl/tile/ring_decision.sv:132: bit 2 of 'hold_count - 3'd1' stuck at 0
    block s7:  all 86.667 % (at least 85), 26 of 30 caught; control 80 % (at least 70), 16 of 20 caught
    block s7, after:  all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
    block s7, reserved_run:  all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught

Survivors
---------

=====  ====  =======================================================  ================================
draw   no.   mutation                                                 fate
=====  ====  =======================================================  ================================
t 7    7     ``class2_fill[4]`` of the tile's port register stuck 0   caught by ``registers``
t 11   3     bit 2 of the hold-off decrement stuck at 0               caught by ``starve_ring``
t 11   6     clock of one gate of injection entry 0 inverted          equivalent, argued
t 11   103   ``fill_full`` stuck at 0                                 equivalent, argued
b 7    5     bit 1 of macro 2's first failing address stuck at 1      caught by ``mbist_traffic``
b 7    6     ``fill_almost_full`` decoded at 126 in stop 6            equivalent, argued
b 7    16    reset value of MBIST's status request synchronizer       not caught
b 7    24    stop 1's slot entry 1 aged as if free                    caught by ``starve_ring``
b 7    92    ``fill_full`` stuck at 0 in stop 4                       equivalent, argued
b 7    93    March C-'s last element taken as two operations          caught by ``mbist_traffic``
b 7    97    hold-off count of stop 6 reset to 4                      caught by ``starve_ring``
b 7    104   hold-off count of stop 1 loaded with 6                   caught by ``starve_ring``
b 11   5     ring read data loaded while the request toggle is 1      not caught
b 11   7     stop 7's head destination gets entry 1's destination     caught by ``blocked_engine``
b 11   12    hold of bit 1 of macro 7's first failing address lost    caught by ``trst``
=====  ====  =======================================================  ================================

The new checks, each seen to fail on its mutant in the reruns:

- ``registers`` stalls every engine so that each stop holds a steady fill of 16, and writes the values
  of ``CLASS2_FILL`` that put the class 2 threshold on the other side of that fill for every bit of the
  ring's copy stuck at either level (nine values). First message on tile 7: ``stop 0 at fill 16 reads
  class 2 with CLASS2_FILL 17, expected 1``.
- ``starve_ring`` checks the hold-off at every stop after a ring reset. A run of 24 reserved slots is made
  to reach the stop, whose three records must leave in the first reserved slot, AGE_LIMIT + 24 cycles
  late, and then 8 cycles apart. Messages: ``record 2 left 4 cycles after the one before, expected
  exactly 8`` (tile 3), ``first record took 102 cycles, expected exactly 98`` (block 97) and ``record 2
  left 5 cycles after the one before`` (block 104).
- ``blocked_engine`` holds stop 0 and then stop 4 at class 2 while every other stop sends it records that
  alternate with records for a stop at class 0. Nothing may spill at the held stop before AGE_LIMIT.
  Block 7 gave ``stop 0 at class 2 spilled 3 records within 155 cycles at AGE_LIMIT 200, among records
  for other stops``.
- The stuck SRAM cell now sits in every macro whose name ends in the plusarg. At the block, ``trst``
  holds bit 93 of address 167 at 0 in the four upper macros and ``mbist_traffic`` holds bit 17 of
  address 88 (the complement of 167) at 1 in the four lower ones. Every macro therefore fails in one
  session and passes in the other. ``mbist_traffic`` has every engine ready, so no record is spilled
  and the stuck cell corrupts none. Messages: ``gives 90 as the first failing address of macro 2,
  expected 88`` (block 5) and ``gives 165 as the first failing address of macro 7, expected 167``
  (block 12).
- Both memory tests bound the ports' hold by 2,654 cycles: the 2,560 operations, the 12 cycles of hold
  and drain in the plan's estimate, the 72-cycle start allowance and the 10-cycle release allowance.
  Block 93 gave ``held the ring 2880 cycles, expected at most 2654``. The design holds them 2,624.

The equivalence arguments for tile 6 and 103 and block 6 and 92 are in the verification note. They rest
on a bound that the fill of a stop never passes 127, and on the masking of a free injection entry.

What is left open
-----------------

- Block 16 and block 11's mutant 5 change only when a value crosses a clock domain: the status copy of
  the TAP may be taken a few TCK cycles earlier after a reset, and a counter read may return the count
  of a later cycle, still before the response. The interface allows both, so no check at the ports
  can tell them from the design. They have no test.
- The tile's draws were not run again after ``reserved_run`` was added. The phase runs in the tile's
  bench too (through the block), but its scores above predate it.
- ``reserved_run`` tries only entry 1 of each stop's slot buffer, so the same fault in entries 2 to 6
  would still survive.
- The tile's design file runs ``trst`` and ``mbist_traffic`` without a stuck cell, as before, since the
  tile holds no MBIST logic.

Block mutant 24 of seed 7
-------------------------

The mutant takes the aged flag of slot-buffer entry 1 in stop 1 from the entry's own age, as if the
entry were valid, instead of from the injection queue's head. A record that moves into the entry just
after the head changed therefore counts as aged one cycle early. That shows only when an older record
waits in entry 0 and is not eligible, so the case needs a stop at class 3, ``AGE_LIMIT`` 2 and a
reserved slot in the cycle after the move.

``starve_ring`` got a last phase, ``reserved_run``, which makes that case at every stop x after a ring
reset. Stop x + 3 is filled while its engine stalls and then released, so it drains at class 3, and a
record of stop x for it waits in entry 0. A burst of 24 records from x - 3 to x + 1, marked by a record
of x - 1 for x + 4 that ages during it, leaves a run of reserved slots, and a record of stop x for
x + 2 meets its first decision inside that run. It must leave exactly ``AGE_LIMIT`` cycles above the
idle latency, 12 cycles in all. The phase runs after the aging phase and prints no figure, so every
figure of the run is unchanged (``wait_max`` stays 311).

::

    reserved run at stop 1: the record for stop 3 took 11 cycles, expected exactly 12
    block s7:  all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught

The phase was first seen to fail on a copy of the RTL, outside the repository, in which entry 1 of
every stop takes the mutant's aged flag: all eight stops gave 11 cycles against 12. The design gives
12 at every stop. ``signoff run signoff/monkfish_ring.toml --only mutants --seed 7 -j 6 --out
/var/cache/monkfish/h5/mut_s7`` then caught mutant 24 in ``starve_ring`` with the message above. The
survivors left in that draw are 6, 16 and 92. The default draw, run again with the phase (``--only
mutants -j 6``, 343 s), still caught 29 of 30 and 20 of 20 with one replaced as equivalent, and its
survivor is again mutant 25, the reset value of an empty slot's destination.

=========================  ==================  ==================
block, seed 7              before              after
=========================  ==================  ==================
all                        27 of 30            28 of 30
control                    19 of 20 (1)        19 of 20 (1)
mutant 24                  survived            caught
=========================  ==================  ==================

Bench check
-----------

``signoff run signoff/monkfish_ring.toml --only lock,design,bench -j 4 --out
/var/cache/monkfish/draws/bench_check`` passed, 17 of 17 bench items, and the tile's run (through the
block with the tile's netlist in all eight places) passed 15 of 15. The twelve runs of the block took
17.6 s together in the check's build, within the 40 s budget. The figures of the runs did not move
(``mbist_session_cycles`` 2,624, ``full_queue_fill`` 126, ``starved_stop_pct`` 6.23).

With ``reserved_run`` the same checks ran at ``-j 3`` into ``/var/cache/monkfish/h5/bench`` and
``/var/cache/monkfish/h5/bench_tile``. Both passed, 17 of 17 and 15 of 15, with every figure equal to
that of the first check. The twelve runs of the block took 19.0 s together, ``starve_ring`` 3.4 s of
it against 2.5 s before. ``make bench-verilator``, which now gives ``trst`` and ``mbist_traffic`` the
design file's stuck cells, passed all twelve runs from the random start of seed 1 (33.7 s for the runs).
The four-state simulator's ``make bench-sim`` was not run.

DRC windows
-----------

The DRC part of each draw ran on its own, ``signoff run ... --only drc --seed N`` with its own folder,
at seeds 7 and 11 at each level: the tile on its signed-off layout (signoff-3, unchanged since), the
block on the layout with the SRAM clock lead of 35 ps, which the whole run of signoff-top-5 signs off.
The default draw is that of the whole runs.

=====  =======  ================  ================  ==================  ====================
level  draw     windows run       markers judged    stock markers       time
=====  =======  ================  ================  ==================  ====================
tile   default  36 of 54          0                 27,422              368 s (signoff-3)
tile   7        36 of 54          0                 26,808              595 s, -j 2
tile   11       36 of 54          0                 27,030              595 s, -j 2
block  default  174 of 870        0                 239,939             992 s (signoff-top-5)
block  7        174 of 870        0                 236,725             about 20 min, -j 6
block  11       174 of 870        0                 237,713             about 20 min, -j 6
=====  =======  ================  ================  ==================  ====================

Every draw passed, so no marker needed a fix. The stock markers lie in the rules that the kit's own
blocks break too (12 rules at the tile, 16 at the block), which sign-off does not judge.

The run names no window, so we placed each from its clipped GDS: the centre of its cell layer's
bounding box, on a grid of the die divided into the window count (6 x 9 at the tile, taken as 29 x 30 at
the block). At the tile the three draws ran 51 of the 54 windows between them; each window of a draw
mapped to a grid place of its own. At the block the mapping put some windows of a draw on the same
place (171, 169 and 166 places for 174 windows), so the grid there is only approximate; by it the three
draws covered about 299 of the 870 windows. The lists are in the folders
``draws/{tile,block}_drc_s{7,11}`` of the build cache and were not committed.
