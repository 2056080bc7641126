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
block    7        26 of 30          16 of 20 (1)      27 of 30          19 of 20 (1)
block    11       27 of 30          20 of 20          29 of 30          20 of 20
=======  =======  ================  ================  ================  ================

The default draws' "before" figures are those of the verification note, from signoff-3 and
signoff-top-4. The runs took 96 s and 142 s for the tile's draws and 569 s and 387 s for the block's
before the change, and 115 s, 169 s, 126 s (default), 450 s, 296 s and 372 s (default) after it.

::

    tile s11:  note: survivor 3 (all): rtl/tile/ring_decision.sv:132: bit 2 of 'hold_count - 3'd1' stuck at 0
    block s7:  all 86.667 % (at least 85), 26 of 30 caught; control 80 % (at least 70), 16 of 20 caught
    block s7, after:  all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught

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
b 7    24    stop 1's slot entry 1 aged as if free                    not caught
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
- Block 24 makes a record that moves into slot-buffer entry 1 of stop 1 count as aged one cycle early,
  when the injection queue's head changed in the cycle before. It shows only when an older record waits
  in entry 0 and is not eligible, so a test needs a stop at class 3 (draining will do), AGE_LIMIT 2 and
  a reserved slot in the cycle after the move. We wrote such a phase for ``starve_ring`` outside the
  repository, but did not run it through the bench or the draws in the time, so it is not in the
  bench, and the mutant stands as a survivor without a test.
- ``tb/tb.mk`` still gives the make targets the old single fault in macro 4 for ``trst`` and none for
  ``mbist_traffic``, and the runs table, the plusarg notes and the limits of the bench in the
  verification note still describe that single fault. The design file's runs are those above.
- The tile's design file runs ``trst`` and ``mbist_traffic`` without a stuck cell, as before, since the
  tile holds no MBIST logic.

Bench check
-----------

``signoff run signoff/monkfish_ring.toml --only lock,design,bench -j 4 --out
/var/cache/monkfish/draws/bench_check`` passed, 17 of 17 bench items, and the tile's run (through the
block with the tile's netlist in all eight places) passed 15 of 15. The twelve runs of the block took
17.6 s together in the check's build, within the 40 s budget. The figures of the runs did not move
(``mbist_session_cycles`` 2,624, ``full_queue_fill`` 126, ``starved_stop_pct`` 6.23).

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
