wide-place-1: the wide-memory derivative through placement
==========================================================

The block flow now builds either level, chosen by ``TOP_LEVEL`` (``monkfish_ring`` by default, or
``monkfish_ring_wide``), each in a folder of its own under the build folder. The SRAM macro is the one
that the level's settings name (``sram_macro``), and the flow finds the macros as the instances of that
master. The derivative's settings source the standard's and change three things: the macro, the side of
the bank that it stands on, and the offset of its M5 straps. The derivative is built against its own
943 ps constraints, the standard against the 1.2 GHz grade's as before.

The standard's layout
---------------------

The scripts of every block stage changed, so make rebuilt the standard from synthesis. Its synthesized
netlist, the DEFs of every stage, the final netlist, the bumps file and the GDS are byte-equal to
release-8's (Release 1.4). The centre block's region, which the placement stage took from the macros of
banks 1 and 2, is now taken from the die's middle and ``centre_width``, and gives the same box to the
database unit (127.94 to 153.94 um). The floorplan and ECO stages were run once more after the last
edits to their scripts (comments, and the ECO stage's check for its margin), with the same result.

The first rebuild differed from release-8 in the detailed routing of one net (22 lines of the routed
DEF, one via fewer), from a global-route database that was byte-equal to release-8's, and so on to the
final DEF and GDS. The route stage was run twice more on the same database, once by itself in a
scratch folder and once through make with the stages after it. Both gave release-8's routing, and the
second its final DEF, netlist and GDS too. Another layout run shared the machine each time, so that does
not explain it. The router can differ on a rare net between runs on equal inputs, and a rebuild that
differs from a release only there is not by itself a sign of a change in the flow.

Floorplan of the derivative
---------------------------

Each bank keeps its 56.97 um under its column: the macro takes 33.25 um and the bank logic the other
23.72 um, beside the macro's pin edge. The spill and refill pins of a column's two tiles lie along the
whole column width (the upper stop's spill pins on the west half of its south edge and its refill pins
on the east half, the lower stop turned round), so the tiles favour neither side of the bank. The MBIST
port and the clock trunk come from the centre block, so the bank logic stands on the side towards it.
Banks 0 and 1 have the macro at their west end, mirrored, with the pins facing east. Banks 2 and 3 have
it at their east end, upright, with the pins facing west.

The standard's macro grid puts its first M5 strap 0.70 um inside a macro. On the 33.25 um macro a
sixteenth strap pair would then begin 0.09 um inside the east edge, beside the pins of the mirrored
macros, so the derivative starts at 1.40 um and its fifteen pairs stand 1.34 um clear of either edge.
Halos are the standard's, and every rail reaches the M5 straps within 4.32 um.

.. image:: pictures/monkfish_ring_wide_place.png

Placement
---------

Both are timed at SS in mode func, with the ring clock at 943 ps, ideal clocks with uncertainty, 5% OCV
and the macros' 10% derate. The standard's placement was repaired against 833 ps, so its slack at 943 ps
is not a like comparison.

===================================  ============================  ================
figure                               standard (release-8 layout)   derivative
===================================  ============================  ================
synthesized cells, area (um2)        17,280, 37,291.5              16,753, 37,200.8
scan flops, tck registers            6,640, 169                    6,560, 97
block chains (flops)                 1,597 to 1,599                1,595 to 1,596
placed utilization                   66.7%                         66.2%
worst setup (ps)                     +21.4 at 833                  +57.0
===================================  ============================  ================

Worst path of each class (``make path-classes-block``):

=================  ===========  ======  ==============================================================
class              slack (ps)   levels  path
=================  ===========  ======  ==============================================================
refill_sram_read   +629.9       0       ``u_bank1.u_sram.u_macro/rd_out[136]`` to its read register
refill_to_tiles    +416.5       6       ``u_bank3.refill_data[226]`` to ``u_tile3/refill_data[226]``
spill_write        +121.8       13      ``u_bank3.staged_q[3]`` to ``u_bank3.u_sram.u_macro/wd_in[23]``
mbist_compare      +118.2       13      ``u_bank1.expect_q[1]`` to ``u_bank1.fail_q``
bank_controllers   +118.2       13      the MBIST compare above
spill_to_bank      +316.6       9       ``u_tile4/spill_valid`` to ``u_bank3.staged_q[3]``
engine_in          +222.4       0       ``eng0_in_tdata[252]`` to ``u_tile0``
engine_out         +246.7       4       ``reset_early_q[4]`` to ``eng4_out_tvalid``
counters           +55.5        18      ``u_ring_registers.spilled_q[1]`` to ``count_q[158]``
=================  ===========  ======  ==============================================================

The worst path of the derivative is a statistics counter of the ring registers, as in the standard. The
spill write and the 256-bit compare are the deepest bank paths, a select that fans out to the 256 data
bits and a reduction of 256 bits, and keep over 110 ps.

Congestion at the pin edges
---------------------------

A global route of each placed database, with the stage's layers and 25% adjustment, in a session that
was not saved: the derivative overflows one gcell edge on M6 by one track, beside bank 2's pin edge,
and the standard's placement overflows 41. Usage of the tracks left after the adjustment, over the
macro's height, in strips outward from each pin edge:

==========================  ============  ============  ============
pin edge                    0 to 2.3 um   2.3 to 4.6    4.6 to 9.2
==========================  ============  ============  ============
derivative, bank 0          61%           76%           75%
derivative, bank 1          50%           66%           74%
derivative, bank 2          68%           72%           72%
derivative, bank 3          66%           70%           70%
standard, west macros       46 to 53%     60 to 68%     61 to 72%
standard, east macros       54 to 67%     68 to 72%     70 to 72%
==========================  ============  ============  ============

The one edge of 523 pins is no more crowded than the standard's two edges of 267: the bank logic is
the same and draws the same wires, now from one side. Bank 0 is the busiest, since its logic lies between
its own pin edge and the back of bank 1's macro, and M3 and M7 there are near 90%.

Judgement
---------

Nothing in the paths or the congestion calls for a change to the floorplan, so the derivative goes on
to the clock tree as placed. Hold into the macro inputs (266 of them on each pin edge, against 138 on
each of the standard's) is left to the tree and the routed stages to show.
