so-reset-1: both levels laid out again with the reset mends, and signed off on the development build
=======================================================================================================

The mends of reset-faults-1 change the tile (a new input, ``eng_rst_early``, and its egress buffer) and
the top (the engine ports' reset stages and three link-reset synchronizers), so both levels and both
blocks were laid out again from scratch on a new machine's empty build folder, with ``TOOLS_THREADS``
4, and each configuration got one whole sign-off run with ``--record`` on that build (``-j 6`` for the
tiles, ``-j 10`` for the blocks). A ``--release --record`` run is refused ("write it in a run of your
own"), and a second, ``--release`` run of each configuration was not made this session.

Builds
------

- Tile: RTL of 074026d, flow of 82860b9 (the tile's stages are unchanged since 8661566).
- Standard block: RTL of 074026d, flow of 82860b9, built against the 1.2 GHz grade.
- Derivative: RTL of 074026d, flow of a9af8d9. Its recovery stage predates 78abc6e and 82860b9, so a
  rebuild at the last commit redoes that stage, which this record does not cover.

What the layout needed
----------------------

- The tile's routed repair left the injection queue's head decode at 6.0 ps of hold at FF, where
  ``eng_in_tdata`` and ``eng_in_tvalid`` reach ``head_dest_onehot`` late at SS and early at FF. The
  recovery stage now pads an end still under the margin in front of the one pin of its path with the most
  setup slack (8661566). A first trial with the kit's delay cell took 47 ps at SS for 5 ps at FF and left
  setup at 0.1 ps, so the pad is an LVT buffer. On the final tile the repair alone reached the margin and
  no pad was needed.
- The egress mend first took ``ring_rst`` to the output register's clock-gate enable through the tile's
  reset tree, and the tile's standard-grade sign-off read +44.8 ps of setup against its goal of +47 ps
  (SIGNOFF FAIL on goals). A local copy of ``ring_rst_early`` now holds the pop (074026d): +59.1 ps.
- The block tree stage stopped on the first netlists with ``u_tile6`` at +24.2 ps at SS after two
  re-aims of all eight tiles. It now aims again only the tiles found off (4ede934). On the final
  layouts the standard's first fresh-route check found ``u_tile0``, ``u_tile4`` and ``u_tile7`` off and
  the derivative's ``u_tile6`` and ``u_tile7``; after the re-aims every tile was within 15 ps, and at the
  ECO stage within +1.5 to +7.0 ps at SS and +1.9 to +6.7 ps at FF at both blocks.
- Sign-off's crossings check found the reset pins reaching the new link-reset synchronizers with no
  entry; they are listed under the reset scheme (a9af8d9).
- The standard block's first whole run failed electrical too: a split buffer of a held net (``test_mode``
  to the tiles) was placed at its loads' centroid over a tile, legalized 53.3 um away, and its input read
  433 ps of slew at SS against 320. The split buffers now go to the load nearest their aim and keep their
  size through power recovery (78abc6e, 82860b9), and the router reads 327.7 ps at the worst split input.
  Sign-off still read six pins over the limit on the rebuilt layout (0.369 ns at SS at ``split_538205/A``,
  whose net an ``INVx1`` drives to three feed buffers up to 90 um apart), so the block fails electrical
  and is not signed off; the fix was not made this session.

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ring_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL monkfish_ring (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS monkfish_ring_wide: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable in a run that writes the record, and the rows of ``runs/signoff.csv`` are
those runs' figures. The tile's rows were restored from its two runs' printed figures after the file was
reverted by hand in the work tree; no figure was written otherwise.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF (sign-off)
     - power (saturated window)
     - drop VDD / VSS
     - time
   * - ``ring_tile``
     - +59.1 / +10.2 ps (goals +47 and +9.1)
     - 9.580 mW (goal 10.14)
     - 0.152% / 0.160%
     - 850 s
   * - ``ring_tile_1200``
     - +16.8 / +10.2 ps
     - 10.841 mW
     - 0.172% / 0.181%
     - 936 s
   * - ``monkfish_ring``
     - +133.7 / +15.1 ps (goals +30 and +12.1); FAIL on electrical
     - 143.67 mW (goal 149.25)
     - 1.120% / 0.987%
     - about 1,750 s
   * - ``monkfish_ring_1200``
     - not run
     -
     -
     -
   * - ``monkfish_ring_wide``
     - +30.0 / +12.6 ps (goals +30 and +12.1)
     - 115.72 mW (goal 116.5)
     - 1.085% / 0.973%
     - 1,584 s

Worst paths: the tile's hold at FF is ``eng_in_tdata[50]`` into the injection queue, its 1.2 GHz setup
``eng_in_tdata[254]`` into ``head_dest_onehot[4]``; the derivative's setup is the ring link from
``u_tile7`` to ``u_tile0`` (``ring_token[7]``), 0.03 ps above its goal, and its hold a scan shift
between two of the MBIST sequencer's address delay registers.

Mutants: the tiles caught 28 of 30 and 20 of 20 in control logic; the survivors were ``in_reset_q``
stuck at 0 in the egress buffer, which 00e9e6d's bench now kills in the simulator, and ``fill_full``
stuck at 0 in the spill branch of ``full_next``, which the design's own invariant makes equivalent from
reset (argued, not proved). The derivative caught 29 of 30; the survivor inverts bit 2 of
``link_in_dest``'s reset value in ``u_tile6``, a field that no logic reads while ``link_in_valid`` is 0
(argued, not tested). The standard block caught 29 of 30, with the same survivor as the derivative.

Own checks
----------

On the final netlists and databases, each with its bad input refused:

- scan shift: 4 chains and 5,562 flops in the tile, 32 chains and 51,142 flops in the standard block,
  51,062 in the derivative; chains of 1,390 to 1,391 cells a tile chain, 1,597 to 1,599 (standard) and
  1,595 to 1,597 (derivative) a block chain, 34 lockup latches, no crossing without one;
- MBIST through the TAP: 5,239 ring cycles on the standard (IDCODE 0x24D5_2001), 3,860 on the
  derivative (0x14D5_7001), every macro passing, the stuck cell located;
- four-state reset, throughput 100% at ``SLOT_DEPTH`` 4 to 7, the SRAM derate in all four of the
  derivative's modes;
- shares: tile SLVT 31 of 14,976 cells, hold buffers 2.98% of cell area (target 3.0%); standard block SLVT
  0, hold buffers 2.17%; derivative SLVT 0, hold buffers 2.01% (the target that 1.5 missed at 4.54%);
- the link resets on the synthesized block (``make reset-split``): 138 of 138.
- drop in scan shift: tile 0.045% VDD and 0.042% VSS, derivative 0.255% and 0.166%;
- flat timing of the derivative at 943 ps with its run's parasitics, every mode: +33.0 ps of setup at SS
  (a tile's spill register to ``scan_out[4]``), +11.3 ps of hold at FF (a scan shift inside
  ``u_tile4``). The standard's flat timing at 833 ps needs the ``monkfish_ring_1200`` run, which was not
  made, and at 943 ps it was not run.

Not run
-------

- ``monkfish_ring_1200``, since its layout fails the same slew check as ``monkfish_ring``.
- The ``--release`` runs, and the release run from a fresh clone with ``make handoff`` and the LEF
  comparisons.
- The hand-off views of this layout were not written, and ``make handoff-lef-compare`` will find the
  tile's new pin ``eng_rst_early`` against Release 1.3's tile LEF.
