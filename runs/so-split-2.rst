so-split-2: every configuration recorded again with the current bench, the derivative with SLVT on its ring links
==================================================================================================================

release-9 found that the development build's copy of ``rtl/`` and ``tb/`` was older than the bench of
00e9e6d, so the block runs of so-split-1 had judged the bench of a183438. ``make tree`` made the copy
again (02:45 UTC on 26 December), and a make of every level then found nothing to rebuild, so the
layouts are those of so-split-1, the derivative's with the ECO stage of 082e152. Each configuration got
one whole sign-off run with ``--record`` on that build (``-j 12``), one at a time.

The derivative
--------------

so-split-1 missed the derivative's setup goal by 0.04 ps on the ring link from ``u_tile7`` to
``u_tile0``. 082e152 gives its paths under 34 ps at SS the faster threshold in the ECO stage: 108 cells
took SLVT, the router's timer read +36.2 ps instead of +27.2 ps, and hold and wires were unchanged.
Sign-off now reads +42.7 ps, with the worst end on the link from ``u_tile3`` to ``u_tile4``
(``ring_in_slot[172]``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - power
     - drop VDD / VSS
     - time
   * - ``monkfish_ring_wide``
     - SIGNOFF PASS, 30 passed, goals 5 of 5
     - +42.7 / +12.6 ps (goals +30 and +12.1)
     - 115.73 mW (goal 116.5)
     - 1.085% / 0.974%
     - 1,651 s
   * - ``monkfish_ring``
     - SIGNOFF PASS, 30 passed, goals 5 of 5
     - +132.8 / +15.1 ps (goals +30 and +12.1)
     - 143.67 mW (goal 149.25)
     - 1.120% / 0.987%
     - 1,794 s
   * - ``monkfish_ring_1200``
     - SIGNOFF PASS, 30 passed
     - +24.9 / +15.1 ps
     - 158.23 mW
     - 1.263% / 1.114%
     - 1,771 s
   * - ``ring_tile``
     - SIGNOFF PASS, 27 passed, goals 4 of 4
     - +59.1 / +10.2 ps (goals +47 and +9.1)
     - 9.580 mW (goal 10.14)
     - 0.152% / 0.160%
     - 592 s
   * - ``ring_tile_1200``
     - SIGNOFF PASS, 27 passed
     - +16.8 / +10.2 ps
     - 10.841 mW
     - 0.172% / 0.181%
     - 683 s

Mutants: the derivative caught 29 of 30 and 20 of 20 in control logic, and one more was proved
equivalent by sign-off. The survivor is bit 2 of ``link_in_dest``'s reset value in ``u_tile6``, which
``make mutant-proofs`` proves for the tile and argues for the block. The tile caught 29 of 30 and 20 of 20, with
``fill_full`` in ``full_next`` the one survivor (proved for the tile by ``make mutant-proofs``), and
``in_reset_q`` stuck at 0, which survived so-reset-1, is caught. Both standard configurations caught 29 of 30 and 20
of 20, with the same survivor. The standard's figures equal so-split-1's, and each run now records
``bench_queue_limit_fill`` (128).

Own checks
----------

On the derivative's final netlist and database of 082e152 (``make signoff-wide-own``), each with its bad
input refused: scan shift of 51,062 flops in 32 chains of 1,595 to 1,597 cells with 34 lockup latches,
MBIST through the TAP in 3,860 ring cycles (IDCODE 0x14D5_7001), the four-state reset, SLVT 108 of
43,584 cells (0.25%) and hold buffers 2.01% of cell area, drop in scan shift 0.255% VDD and 0.166% VSS,
the SRAM derate in all four modes, and flat timing at 943 ps with this run's parasitics in every mode:
+36.2 ps of setup at SS (a tile's spill register to ``scan_out[4]``) and +11.3 ps of hold at FF (a scan
shift inside ``u_tile4``).

The standard's flat timing with both of its runs' parasitics, every mode (``make check-flat-timing
check-flat-timing-standard-grade``): at 833 ps +16.3 ps of setup at SS (``eng4_in_tdata[252]`` into
``u_tile4``'s injection queue) and +11.3 ps of hold at FF (a scan shift inside ``u_tile1``), at 943 ps
+100.9 ps of setup (a tile's spill register to ``scan_out``); block insertion 411.4 ps at SS (limit 595)
and skew 37.8 ps. ``make check-flat-timing-bad`` refused the block with ``u_tile3``'s parasitics left
out. The standard's and the tile's other own checks are release-9's, on the same layouts.

Not run
-------

- ``--release`` runs: the release run must be made again from a fresh clone (release-9).
- The derivative's hand-off views of this layout.
