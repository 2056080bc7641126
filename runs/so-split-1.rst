so-split-1: the held nets' slew mended, and both blocks signed off with --record
================================================================================

so-reset-1 left the standard block failing sign-off's electrical check on six pins:

::

    fail slew/func/SS: 6 pins over; worst split_538205/A 0.3687 ns (at most 0.32), split_338203/A 0.3658 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst split_1138211/A 0.3365 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst split_1138211/A 0.3244 ns (at most 0.32)

Cause
-----

The recovery stage splits each net that breaks the slew limit with ``test_mode`` and ``scan_en`` free,
since case analysis holds both in every timed mode and the repair then sees no slew on them. Two nets
were split, ``test_mode`` towards the tiles (driven by its port buffer, a ``BUFx8`` at the west edge) and
its inverted copy (an ``INVx1`` near the die's middle). Each quadrant's loads got a buffer at their
centre, fed by a second buffer aimed half way to the driver. That second buffer went to the load nearest
its aim, which in every quadrant stood beside the centre buffer, so the driver's own wire still ran to
all four quadrants. ``test_mode``'s port buffer at (0.1, 141.2) um reached feeds at (154.3, 103.1) and
(159.0, 196.6) um, and the ``INVx1`` reached feeds 93 um away. All six pins over the limit were on these
two wires: five feed buffer inputs and the inverter's output.

Fix
---

00d316a feeds each quadrant's centre buffer through a chain of ``BUFx4`` repeaters at most 50 um apart
(Manhattan), the first beside the driver. Each repeater goes to the place of the standard cell nearest
its aim, taken from a 5 um grid of the placed cells, so that none is legalized away from a tile or a
macro. The two nets took 29 buffers in the standard block (14 before) and 31 in the derivative. The
stage's routed report now also counts slew with both ports free, and reads 0 pins over the limit at both
blocks.

Sign-off's electrical check alone on the rebuilt standard block (``--only electrical``): 25 of 25, worst
slew 0.2225 ns at SS (``rebuffer17077/A``) and 0.1387 ns at TT.

Builds
------

The development build's two blocks were rebuilt from the recovery stage at 00d316a (the tile unchanged,
RTL of 074026d). A fresh clone of 00d316a built all three layouts again from an empty build folder, with
``TOOLS_THREADS`` 4 (release-9), and its tile, standard block and derivative DEFs are byte for byte those
of the development build, although its recovery and ECO stages ran with 8 and 6 threads there.

Sign-off
--------

One whole run of each block configuration with ``--record``, on the development build (``-j 8``). The
tile configurations keep their so-reset-1 runs, whose layout is unchanged. These runs read the
development build's copy of ``rtl/`` and ``tb/``, made at 20:49 UTC on 25 December, because every make
there had been given ``-o`` for the copy's stamp. Its RTL is the current one, but its bench is
a183438's, without the session-hold rule and the queue-limit phase of 00e9e6d (found in release-9).
so-split-2 runs the blocks again on a fresh copy.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - power
     - drop VDD / VSS
     - time
   * - ``monkfish_ring``
     - SIGNOFF PASS, 30 passed, goals 5 of 5
     - +132.8 / +15.1 ps (goals +30 and +12.1)
     - 143.67 mW (goal 149.25)
     - 1.120% / 0.987%
     - 2,410 s
   * - ``monkfish_ring_1200``
     - SIGNOFF PASS, 30 passed
     - +24.9 / +15.1 ps
     - 158.23 mW
     - 1.263% / 1.114%
     - 2,433 s
   * - ``monkfish_ring_wide``
     - SIGNOFF FAIL, 29 passed; goals failed (setup 0.04 ps short)
     - +29.96 / +12.6 ps
     - 115.73 mW
     - 1.085% / 0.974%
     - 2,432 s

The standard's worst setup end at 1.06 GHz is ``scan_out[24]`` from ``u_tile6`` (+132.8 ps), and at
1.2 GHz the input ``eng4_in_tdata[252]`` into ``u_tile4`` (+24.9 ps, +35.4 ps on Release 1.4's layout,
release-8). Hold at FF is a scan shift inside bank 1's queue entries (+15.1 ps). The block's mutants
caught 29 of 30 and 20 of 20 in control logic, with the same survivor as so-reset-1 (bit 2 of
``link_in_dest``'s reset value in ``u_tile6``), which ``make mutant-proofs`` now proves for the tile
and argues for the block (verification note, Mutation check).

The derivative misses its setup goal by 0.04 ps. Its worst end is the ring link from ``u_tile7`` to
``u_tile0`` (``ring_token[7]``), which crosses the block through 17 ``BUFx3`` and ``BUFx2`` repeaters of
the slower threshold:

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: 0.029961 (at least 0.03)

so-reset-1 read +30.03 ps on the same path, so the rebuilt recovery stage cost 0.07 ps there. The
router's timer read it at +27.2 ps after the ECO stage, whose SLVT step takes only paths under 15 ps, so
no cell of the link was given the faster threshold. Hold (+12.6 ps), power (115.73 mW against 116.5)
and drop (1.085% and 0.974%) keep their goals.

082e152 gives the derivative's paths under 34 ps at SS the faster threshold in the ECO stage, ahead of
its hold repair. On the development build 108 cells of the ring links took SLVT (0.2% of the cells),
the router's timer then read +36.2 ps against +27.2 ps, hold at FF stayed at +13.9 ps, and no wire
changed. The standard block's ECO stage ran again with the new script and wrote a final database equal
byte for byte to the signed-off one. Sign-off's slack check alone on that database (``--only slack``, on the old copy of the bench,
which slack does not read) read +42.7 ps of setup at SS and +12.6 ps of hold at FF.

Not run
-------

- ``--release`` runs on the development build. The release run (release-9) makes them on the clone.
- A whole sign-off run of the derivative with 082e152's ECO stage.
