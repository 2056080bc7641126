release-9: Release 1.5 from a fresh clone, with the release bars
=================================================================

A fresh clone of 00d316a with an empty build folder built the tile and both blocks to GDS, with their
views, final reports and the revision tree, in 3,147 s from 23:11 UTC on 25 December (the tile 132 s,
then the two blocks side by side, 1,419 and 1,497 s). Its three DEFs are byte for byte those of the
development build (so-split-1). Beside the sign-off runs it built Release 1.3's and 1.4's views from
their release commits (1,069 and 2,035 s), and made the hand-off and the comparisons at 00d316a and
again at 0a5d07a after the sign-off, with the same results.

The clone was then brought to 0a5d07a, which adds only the records of so-split-1, and ran ``make signoff
SIGNOFF_ARGS=--release`` from 01:47 UTC on 26 December (1,284 s, exit 2). Both tile runs failed,
and ``make -k`` then left out every target that depends on them: the two standard block runs and the
derivative's run. So the release bars were applied to the tiles alone, and the own checks ran without
the block runs.

Verdicts
--------

::

    SIGNOFF FAIL ring_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ring_tile_1200 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both tile runs fail only ``record``:

::

    FAIL  record       64 of 65 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_queue_limit_fill

The tile's rows of ``runs/signoff.csv`` come from so-reset-1, whose bench predates the queue-limit phase
of 00e9e6d, which prints that figure (128). The clone's fresh revision tree holds that bench. The
development build's did not: its copy of ``rtl/`` and ``tb/`` dated from 20:49 UTC on 25 December,
because every make there was given ``-o`` for the copy's stamp, so the block runs of so-split-1 ran the
bench of a183438 and recorded no such figure either (so-split-2 records them again).

Every other tile check passed under the release bars. The tile's mutants caught 29 of 30 and 20 of 20
in control logic at both grades: ``in_reset_q`` stuck at 0, which survived so-reset-1, is caught, and
the one survivor is ``fill_full`` in ``full_next``, which ``make mutant-proofs`` proves equivalent for
the tile.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF
     - power (saturated window)
     - drop, worse rail
   * - ``ring_tile``
     - +59.1 / +10.2 ps (goals +47 and +9.1, met)
     - 9.580 mW (goal 10.14)
     - 0.160%
   * - ``ring_tile_1200``
     - +16.8 / +10.2 ps
     - 10.841 mW
     - 0.181%

Own checks
----------

The own checks that need no block run passed on the final netlists and databases, each refusing its
bad input: scan shift (4 chains and 5,562 flops in the tile, 32 chains and 51,142 flops in the block),
MBIST through the TAP (5,239 ring cycles, IDCODE 0x24D5_2001, macro 5's stuck cell found at address 0),
the four-state reset, throughput 100% at ``SLOT_DEPTH`` 4 to 7, the shares (tile SLVT 31 of 14,976 cells
and hold buffers 2.98%, block SLVT 0 and hold buffers 2.17%, derivative 2.01%), the drop in scan shift
(tile 0.045% and 0.042%, block 0.350% and 0.280%, 0.395% and 0.322% with the tile's) and the
derivative's SRAM derate. The flat timing of both blocks failed, since it reads the block runs'
parasitics, which this run did not make:

::

    flat: func SS inputs: missing build/signoff/monkfish_ring/layout/final.v, build/signoff/monkfish_ring/parasitics/SS.spef FAIL

Hand-off and comparisons
------------------------

At 00d316a and at 0a5d07a, on the same layout:

- ``make handoff``: exit 0 (209 and 112 s); every level's views written and read back, the derivative's by a make
  of its own level.
- ``make handoff-lef-compare``: FAIL for the tile, PASS for the block. The tile's new pin
  ``eng_rst_early`` is allowed by ``flow/handoff_pins.txt``, but adding it spread the south edge again and
  215 pins moved by 36 to 96 nm against 1.3's abstract:

  ::

      lef: ring_tile FAIL pin spill_data[105]: ports differ, 1.3 has M3 RECT 11.736 0 11.754 0.4, now M3 RECT 11.7 0 11.718 0.4
      lef: ring_tile FAIL 215 differences from 1.3's abstract
      lef: monkfish_ring PASS outline, pins and supply pins equal 1.3's

- ``make handoff-lef-compare-bad``: FAIL, since the moved pin of its bad abstract is no longer the only
  difference against 1.3.
- ``make handoff-lib-compare``: exit 0, the block's SS model listed against 1.3's.
- ``make handoff-wide-lef-compare`` and ``-bad``: exit 0; the derivative's abstract equals the
  standard's and 1.4's, and the moved and missing pins are refused.
- ``make handoff-wide-lib-compare``: exit 0.

Not run
-------

- The ``--release`` runs of ``monkfish_ring``, ``monkfish_ring_1200`` and ``monkfish_ring_wide``, and the
  flat timing of both blocks (above). The tiles' rows must be recorded with the current bench before the
  release run can pass.
