fab-reset-1: the register block keeps a fabric reset out of its ring reset; both blocks laid out again
======================================================================================================

After 0381443 the register block took its link reset (fabric or ring) through a two-flop synchronizer,
and that copy released two ``fab_clk`` cycles after the slave's own reset. A ring-register read taken in
those cycles ended with a two-cycle ERROR, and ``STATUS`` read ``RING_RESET`` as 1, although only the
fabric had been reset and the ring ran on.

Cause and fix
-------------

The slave's reset and the link reset came from two reset synchronizers of ``fab_rst_n``, and the second
went through two more flops before the decode saw it. 66c1889 gives the block the ring reset alone
(``u_fab_ring_reset_sync`` takes ``ring_rst_n`` only), and the fabric half of the crossings takes the
fabric reset through a synchronizer of its own. The data phase leaves the fabric reset on the edge on
which that synchronizer releases, so ``ahb_hreadyout`` rises four ``fab_clk`` cycles after the release
instead of two. The ring registers' and the MBIST sequencer's synchronized copies guard only their
followers, whose toggles are levels, so they needed no change.

The bench (837ec51) holds a read of ``DELIVERED`` 3 and, in a second reset, of ``STATUS`` on the pins
from the last cycle of a fabric reset until the slave takes it. On 88443a9's RTL the run ``reset``
fails::

    read of DELIVERED 3 in the first cycle after the fabric reset ended with ERROR
    STATUS.RING_RESET reads 1 in the first cycle after a fabric reset alone (STATUS 0x00000003)

and on the mended tree the standard block passes all 12 runs, and the derivative ``reset`` and
``registers`` (Verilator, seed 1). The held read returned 76 in 5 cycles, the scoreboard's count at the
edge that took it. ``make reset-split`` passes 138 of 138 runs on the synthesized block.

Layout
------

The tile's RTL is unchanged, and its netlist, databases and views are so-split-2's (a fresh clone
rebuilt them byte for byte, release-10). Both blocks were laid out again from synthesis with the flow of
efd39ae. The derivative's final run went through in one make; the standard block's tree stage was tried
four times from the same placed database, as below, and its run went on from the last trial.

The standard block's tree stage stopped at first. The tree left ``u_tile6`` and ``u_tile7``, the lower
west tiles, 19 to 29 ps late, and no tree net within 120 um of ``u_tile7``'s pin led it by 10 to 90 ps,
so the tile stayed on its own leaf through every pass:

::

    cts: u_tile7 has 47 tree nets within 120 um, 0 of them with 10 to 90 ps of lead
    Error: top_cts.tcl, 366 cts: tile flops off the block's own flops by more than 15.0 ps: u_tile7 +18.1 ps at FF

Three trials of the stage followed, each from the same placed database:

=====================================  =============================================================
reach                                  end of the tree stage
=====================================  =============================================================
120 um (the stage as it was)           stopped, ``u_tile7`` +18.1 ps at FF
160 um for every tile                  tiles 1 to 6 took the level-1 net as well, which moved the rest
                                       of the tree; ``u_tile6`` at -41.2 ps at SS after the first aim,
                                       stopped by hand
120 um, 200 um where none is nearer    ``u_tile7`` took the level-1 net 198 um away (-10.2 / +13.1 ps),
                                       four tiles over 15 ps at FF after the re-aims, stopped by hand
120 um, 160 um where none is nearer    every tile within 10 ps at both corners (-7.6 to +5.7 ps at SS,
                                       +0.9 to +9.6 ps at FF)
=====================================  =============================================================

The last is the stage of efd39ae. Its one net at 160 um was tried for ``u_tile7`` and not taken: the
tile came within the aim by resizes of its own leaf buffer in the second and third passes, which the
first run had not ranked among its six trials. Why the ranking differed was not traced. The standard
block's tree stage in the development build is that trial's database, made in a scratch folder with the
committed scripts and copied in; the release run built it again in its own clone. The derivative's
stage needed no net beyond 120 um.

At the ECO stage the router's timer gave:

============================  ===========================  ===========================
                              ``monkfish_ring``            ``monkfish_ring_wide``
============================  ===========================  ===========================
setup at SS / hold at FF      +18.7 / +16.1 ps at 833 ps   +40.3 / +13.9 ps at 943 ps
tile offsets at SS            -3.4 to +5.7 ps              +2.0 to +4.2 ps
tile offsets at FF            +5.6 to +9.6 ps              +2.1 to +4.4 ps
cells, SLVT                   41,027, 30 SLVT              40,800, none
============================  ===========================  ===========================

Sign-off on the development build
---------------------------------

Each configuration got one whole run (``-j 11`` and ``-j 12``), one at a time. The blocks' runs wrote
their rows with ``--record``; the tiles' runs compared theirs with so-split-2's rows, since the tile's
layout is that record's.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - power
     - drop VDD / VSS
     - time
   * - ``monkfish_ring``
     - SIGNOFF FAIL on ``levels`` alone, 29 passed, goals 5 of 5
     - +126.5 / +15.5 ps (goals +30 and +12.1)
     - 143.72 mW (goal 149.25)
     - 1.120% / 0.986%
     - 1,944 s
   * - ``ring_tile``
     - SIGNOFF PASS, 28 passed, goals 4 of 4
     - +59.1 / +10.2 ps
     - 9.580 mW
     - 0.152% / 0.160%
     - 576 s
   * - ``ring_tile_1200``
     - SIGNOFF PASS, 28 passed
     - +16.8 / +10.2 ps
     - 10.841 mW
     - 0.172% / 0.181%
     - 558 s
   * - ``monkfish_ring_1200``
     - SIGNOFF PASS, 30 passed
     - +25.3 / +15.5 ps
     - 158.29 mW
     - 1.263% / 1.113%
     - 1,566 s
   * - ``monkfish_ring_wide``
     - SIGNOFF PASS, 30 passed, goals 5 of 5
     - +47.0 / +13.6 ps (goals +30 and +12.1)
     - 115.83 mW (goal 116.5)
     - 1.084% / 0.974%
     - 1,569 s

The standard block's run came first, before the tiles' runs were made again, and ``levels`` failed
because the tile's verdict predates a file that its bench reads::

    fail ring_tile: build/signoff/ring_tile/report.json says PASS, but changed since: build/tree/rtl/top/register_block.sv

Its 29 other checks passed and its rows stand. The tiles were then run again, and the 1.2 GHz block and
the derivative after them; the standard block's PASS is the release run's (release-10).

Against so-split-2 the standard block lost 6.3 ps of setup at 1.06 GHz and gained 0.4 ps at 1.2 GHz,
the derivative gained 4.3 ps, and hold moved by under 1 ps. The standard block's own cell area fell
from 5,788.8 to 5,746.5 um2 and its wire from 672.8 to 655.2 mm. The derivative's own cell area rose
from 5,642.6 to 5,934.8 um2: its recovery stage began at +46.7 ps of setup on the router's timer
(+95.5 ps in so-split-2), the sizing down passed under its 32 ps margin (+27.3 ps) and was taken back
whole, so no cell was sized down (6,058 were in so-split-2). Its power still meets the goal, by
0.67 mW, and its ECO stage found no path under 34 ps for SLVT.

Mutants: the standard block and the derivative caught 29 of 30 and 20 of 20, with ``link_in_dest``'s
survivor in ``u_tile6`` as before. The 1.2 GHz configuration drew other mutants and caught 28 of 30 and
19 of 20. Its new survivor is the load condition of ``read_address`` in the register block stuck at 1,
so that the register loads ``ahb_haddr`` in every cycle: the bench's master held the address through a
read's wait states, so a read never saw another counter. The bench of 86164c3 drives another
counter's address with IDLE through those wait states.
