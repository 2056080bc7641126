release-10: Release 1.5 from a fresh clone, with the release bars
==================================================================

A fresh clone of 837ec51 with an empty build folder built the tile and both blocks to GDS, with their
views, final reports and the revision tree, from 07:06 UTC on 26 December: the tile in 220 s with
``TOOLS_THREADS`` 3, then the two blocks side by side with ``TOOLS_THREADS`` 2 in 3,003 s, beside the
development build's sign-off runs. Every final DEF, GDS and netlist, the tile's views and the blocks'
tree-stage databases are byte for byte those of the development build (fab-reset-1), the standard
block's tree stage included, whose development copy came from a scratch folder.

The clone was then brought to 0f76fc1, which adds the bench of 86164c3 and the records of
fab-reset-1, and ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_WHOLE_JOBS=14`` from 08:59 UTC. The
synthesis steps ran again for the default thread count and gave the same netlists, so no layout stage
ran. The whole make took 5,413 s and ended with exit 0: five sign-off runs at ``-j 14``, one at a time,
and every own check of both blocks with its bad input.

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ring_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS monkfish_ring_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS monkfish_ring_wide: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF
     - power
     - drop VDD / VSS
   * - ``ring_tile``
     - +59.1 / +10.2 ps (goals +47 and +9.1)
     - 9.580 mW (goal 10.14)
     - 0.152% / 0.160%
   * - ``ring_tile_1200``
     - +16.8 / +10.2 ps
     - 10.841 mW
     - 0.172% / 0.181%
   * - ``monkfish_ring``
     - +126.5 / +15.5 ps (goals +30 and +12.1)
     - 143.72 mW (goal 149.25)
     - 1.120% / 0.986%
   * - ``monkfish_ring_1200``
     - +25.3 / +15.5 ps
     - 158.29 mW
     - 1.263% / 1.113%
   * - ``monkfish_ring_wide``
     - +47.0 / +13.6 ps (goals +30 and +12.1)
     - 115.83 mW (goal 116.5)
     - 1.084% / 0.974%

Every figure equals the development build's (``record`` passed in each run). Mutants: the tiles caught
29 of 30 and 20 of 20 at both grades (``fill_full`` in ``full_next`` survives, proved by ``make
mutant-proofs``). The standard block and the derivative caught 29 of 30 and 20 of 20, with the
link-in destination survivor in ``u_tile6``. The 1.2 GHz block caught 28 of 30 and 19 of 20: mutants 17
and 92 of its draw, ``read_address``'s load condition stuck at 1, survive the bench of 86164c3 too. A
copy with that mutant fails ``registers`` at 943 ps and passes it at 833 ps, and the verification note
(Mutation check) argues both equivalent at 1.2 GHz.

Own checks
----------

On the clone's final netlists and databases, each with its bad input refused:

- scan shift of 5,562 tile flops in 4 chains and of 6,648 block flops in 32 chains of 1,597 to 1,599
  cells, with 0 crossings without a lockup latch;
- MBIST through the TAP on the standard block, all eight macros passing, IDCODE 0x24D5_2001; the bad
  inputs report macro 5 alone and refuse the other release's IDCODE;
- the four-state reset of the standard block;
- throughput 100% at slot-buffer depths 4 to 7 (the half-rate ingress is refused at 50%);
- SLVT 31 of 14,976 tile cells and 30 of 41,027 block cells; hold buffers 2.98% of the tile's cell area
  and 1.57% of the block's (target 3.0%);
- static drop in scan shift: tile 0.045% / 0.042%, block 0.350% / 0.280% (with the tile's, 0.395% /
  0.322%);
- flat timing of the standard block with its runs' parasitics in every mode: +18.9 ps of setup at SS
  and +11.3 ps of hold at FF at 833 ps, +100.8 ps of setup at 943 ps, every tile's skew 17.5 ps at FF;
- on the derivative: scan shift in 32 chains of 1,595 to 1,597 cells, MBIST through the TAP with IDCODE
  0x14D5_7001 (the bad input reports macro 2 alone and refuses the standard's IDCODE), the four-state
  reset, SLVT 0 of 40,800 cells and hold buffers 1.70% of its cell area, drop in scan shift 0.264% /
  0.167% (0.309% / 0.209% with the tile's), the SRAM derate in all four modes (the standard's derate is
  refused), and flat timing at 943 ps in every mode: +46.9 ps of setup at SS and +11.3 ps of hold at FF.

After the sign-off the clone ran ``make handoff`` and ``make handoff-bad``: the hand-off views of the tile, the standard
block and the derivative were written from this layout and read back with PASS (206 s), and the
read-back refused each level's abstract with one pin taken out (98 s).

Not run here: ``make handoff-lef-compare`` and the comparisons with Releases 1.3 and 1.4, which
release-9 ran; the tile's LEF is known to differ from 1.3's (README, Open).
