Monkfish-RING plan
==================

Monkfish-RING is built at two levels. The ring stop ``ring_tile`` is hardened once and placed eight times.
The block ``monkfish_ring`` places the eight tiles in two rows of four around a spine that holds the four
bank controllers with their eight ``fakeram_256x128`` macros, the refill arbiters, the MBIST sequencer, the
TAP and the register block. The ports, records and ring rules are given in the Monkfish-RING interface.
Here we derive the sizes, budgets and bounds behind them.

All figures in this note come from estimates and from the kit's LEF and Liberty files. No
synthesis, layout or simulation had been run when it was written. Where a figure is to be replaced by a
measurement, the table says so, and the measured value goes into runs/ with the run that made it.

Tile size
---------

The tile's area is set by its flops. Its 5,400 flops are all scan flops (``SDFHx1``, 0.3645 um2 in the
Liberty file), and the other cells are taken at 0.11 to 0.13 um2 each, which is what ASAP7 blocks of this
kind average.

===============================  ==========  ===============================================
item                             cells       area (um2)
===============================  ==========  ===============================================
scan flops                       5,400       1,968
other cells                      19,000      2,090 to 2,470
total, estimate                  24,400      4,058 to 4,438 (about 4,300)
total, measured                  see runs/   measured at first synthesis: see runs/
===============================  ==========  ===============================================

The first synthesis replaces the estimate, and the outline below is redone from the measured area before
the RTL is frozen.

At 58% starting utilization, 4,300 um2 of cells needs 7,410 um2. A width to height ratio of 1:1.5 then
gives a width of sqrt(7,410 / 1.5) = 70.3 um and a height of 105.4 um. We round to the placement grid of
the kit's LEF (site ``asap7sc7p5t``, 0.054 um wide and 0.270 um high):

- width 1,300 sites = 70.20 um;
- height 390 rows = 105.30 um, an even number of rows.

The outline is 70.20 x 105.30 um (7,392 um2, ratio exactly 1.5). The estimate gives 55% to 60%
utilization at these figures. The row count is kept even because the lower row of tiles is turned 180
degrees. With an even count, the first and last rows both have VSS at the outer edge, so the turned tile
shows the same rails at its edges as an upright one.

Tile pins
---------

Each edge carries one interface, so the pin count of an edge follows from the tile ports of the
interface.

====  ==========  =====  ===================================================================
edge  layers      pins   ports
====  ==========  =====  ===================================================================
N     M3, M5      516    engine in (256 + 2) and out (256 + 2)
S     M3, M5      563    spill (258), refill (258), configuration (16), status (15),
                         ``stop_id`` (3), clock and resets (3), scan and test (10)
W     M4, M6      272    ``ring_in_slot``, ``ring_in_token``
E     M4, M6      272    ``ring_out_slot``, ``ring_out_token``
====  ==========  =====  ===================================================================

The kit's tech LEF gives the pitches: M3 0.036 um, M4 0.048 um, M5 0.048 um and M6 0.064 um.

====  ==========  =================  ==============  ============
edge  length      tracks, two        pins per um     tracks used
      (um)        layers
====  ==========  =================  ==============  ============
N     70.20       1,950 + 1,462      7.4             15%
S     70.20       1,950 + 1,462      8.0             17%
W, E  105.30      2,193 + 1,645      2.6             7%
====  ==========  =================  ==============  ============

The south edge is the densest. Its pins alternate between M3 and M5, so each layer carries a pin about
every 0.25 um, which is seven M3 pitches or five M5 pitches. That leaves free tracks between pins for pin
access and for the tile's own M5 power straps. The clock pin sits in the middle of the south edge.

Bit i of ``ring_in_slot`` and bit i of ``ring_out_slot`` are placed at the same height, so a link runs
straight across the channel between two tiles of a row. Because the tile is turned as a whole, this holds
in the lower row too. The platform sets its M3 to M6 tracks a quarter pitch from the origin. As a result,
no position of a turned tile puts both layers of one edge on the top's tracks. We place the upright tiles
with both layers on track, and the router's pin access reaches the pins of the turned tiles that lie off
the top's tracks. The channels leave room for that.

Block floorplan
---------------

The upper row holds stops 0 to 3, west to east, upright (R0), with the engines on the north edge. The lower
row holds stops 7 to 4, west to east, turned (R180), so that their engines face south and their spill
ports face the spine. The ring runs east along the upper row, turns down outside the east column (stop 3
to stop 4), runs west along the lower row, and turns up outside the west column (stop 7 to stop 0).

The turns cannot cross a tile, because pin access blocks M1 to M6 over it. Each turn carries 272 wires on
M5 and M7 in a channel outside its end column. M5 and M7 together give 1/0.048 + 1/0.064 = 36.5 tracks per
um, so the wires need 7.5 um. We give each turn channel 12 um, which leaves about 40% of its tracks for
the turn's repeaters and the power straps. The longest turn wire is about 330 um.

Under each column stands its bank. The two macros are upright and 16.72 x 84 um. All their signal pins lie
on M4 at the west edge of the LEF, so the west macro is mirrored (MY) and the east one is upright (R0).
Both pin edges then face the bank logic between them, which is 36.7 um wide. The spine is 99.9 um high,
that is, the macros' 84 um plus about 8 um above and below for the bank's request, staging and read-data
registers. The TAP, the register block and the MBIST sequencer sit at the middle of the spine, under the
channel between columns 1 and 2, where the clock trunk arrives.

The channels between tiles in a row carry only the straight ring links and the clock trunk, and the
channels between the tile rows and the spine carry the spine's clock and control branches. Both are well
under the 12 um limit. The outline follows from the tile:

======================  =========================================  ===============
direction               sum                                        size (um)
======================  =========================================  ===============
width                   2 turn channels of 11.988,                 334.746
                        4 tiles of 70.20, 3 channels of 9.990      (6,199 sites)
height                  2 pin margins of 2.16, 2 tiles of 105.30,  331.02
                        2 channels of 8.10, spine of 99.90         (1,226 rows)
======================  =========================================  ===============

The block is therefore 334.7 x 331.0 um, a whole number of sites and rows. The table gives the nominal
origins. The floorplan script moves each tile by less than 0.1 um, to the nearest point at which its pins
meet the top's tracks (both layers for an upright tile, one layer for a turned one), which changes no
channel by more than 0.2 um.

========================  ==================  =====================
object                    x (um)              y (um)
========================  ==================  =====================
column b tiles            11.988 + 80.19 b    2.16 (lower row),
                                              223.56 (upper row)
bank b, west macro (MY)   11.988 + 80.19 b    123.12
bank b, east macro (R0)   65.448 + 80.19 b    123.12
========================  ==================  =====================

The macros' origins lie on a multiple of 0.048 um, so that their M4 pins are on the top's M4 tracks. The
block's engine pins lie on the north and south edges, over the tile pins they feed, 2.16 um away. The
``fab_clk``, ``tck``, AHB, TAP, scan and reset pins lie on the west edge at spine height, and ``ring_clk``
enters on the north edge at x = 167.4 um, the middle of the channel between columns 1 and 2.

The tiles take 59,136 um2 and the macros 11,236 um2 of the 110,808 um2 outline. The top's own 17,000 cells
(estimate) take about 3,600 um2, so the top is limited by its wiring, not by its area.

Clocks
------

``ring_clk`` runs down a trunk from the north pin to the middle of the spine, and a balanced tree along the
spine feeds each tile's clock pin, the top's registers and the macros. The tree is balanced at the flops,
not at the tile pins. A tile pin receives the clock earlier by the tile's mean insertion delay, measured
on the tile's clock tree. The top's registers and the macros' clock pins sit behind a delay trunk that
adds the same amount, so that every sink of the block is clocked at about the same time.

==========================================  ============  ============
segment                                     limit         aim
==========================================  ============  ============
tile clock pin to the tile's flops          350 ps        250 ps
block pin to a tile clock pin               245 ps        245 ps
block pin to any flop or macro clock pin    595 ps        495 ps
skew between any two sinks of the block     100 ps
skew inside a tile                          80 ps
skew between the eight tile clock pins      20 ps
==========================================  ============  ============

The last row follows from the two above it. The eight tiles are one layout, so the same flop has the same
internal delay in each. Two flops in different tiles then differ by at most the tile's internal skew plus
the difference of their pins, and 100 - 80 leaves 20 ps for the pins. The top's registers and macro clock
pins must arrive inside the window that the tile flops span. Because the engines are built to the same
latency, the engine ports are timed against this same arrival.

``fab_clk`` and ``tck`` enter on the west edge and feed only the middle of the spine. They are
asynchronous to ``ring_clk`` in every mode except shift.

Power
-----

Each rail's bumps lie on a 50 um grid over the whole block, about 7 x 7 per rail, so no point is more than
35 um from a bump of each rail, and each tile lies under about three of each. The bumps feed an M9 and M8
mesh. Via stacks reach the tiles' M6 straps and the spine's M5 and M6 grid, which crosses the macros' M4
rails. Each macro is counted at 4 mW.

Static IR drop scales with current. The 3% limit at 1.25 times saturated-ring power is therefore 2.4% at
that power, and it is shared between the levels, because their drops add:

=====================================  ========  ===============================
part of the path                       share     checked by
=====================================  ========  ===============================
inside a tile, from its M6 straps      0.6%      the tile's sign-off limit
bumps to the tile pins                 1.8%      the block's sign-off limit
total at saturated-ring power          2.4%
total at 1.25 times that power         3.0%      the requirement
=====================================  ========  ===============================

Scan shift runs at 100 MHz, a tenth of the ring clock. Even with every flop toggling in each shift cycle,
against about half of the datapath in the saturated ring, shift power is estimated at no more than a fifth
of saturated-ring power, which puts its drop near 0.5%. The sign-off command does not judge shift, so
our own IR check runs the static analysis with the activity of the scan shift simulation and holds the
sum over both levels to 3%.

Refill latency
--------------

Cycle 0 is the cycle in which ``refill_req`` is high at the tile pin.

=======  ===================================================================================
cycle    stage
=======  ===================================================================================
0        the tile's request register drives ``refill_req``
1        the bank's request register holds the request; the arbiter picks the oldest pending
         read and drives the macros' ``addr_in`` and ``ce_in``, and the macros read at the
         end of the cycle
2        ``rd_out`` is valid, and the top's read-data register takes it
3        the read-data register drives ``refill_valid`` and ``refill_data``
4        the record is in the tile's refill register, at the input of the delivery leg
=======  ===================================================================================

A read that waits k cycles in the arbiter lands in cycle 4 + k. The arbiter serves one read per cycle,
oldest first, and reads go before writes. Each stop has at most two reads in flight, from its request
until the record is in its refill register, so a bank has at most four. For a read to wait three cycles,
three reads would have to be pending ahead of it when it arrives. At most two requests arrive in one
cycle (one per stop), so at least two of those three would have been pending in the cycle before, and the
arbiter would then have served a fifth read that is still in flight. That is more than four, so a read
waits at most two cycles and lands by cycle 6, which is the interface's bound.

The worst case is reached when both stops of a bank request in two consecutive cycles. The refill rate of
one stop is two records per five cycles (0.4 a cycle), since a new request follows each landing. A
draining stop empties a full queue of 128 records in about 320 cycles.

Ring capacity and throughput
----------------------------

A passing record spends 3 cycles in each stop, so the ring holds 24 slots and a revolution takes 24
cycles. Each stop's decision stage handles one slot per cycle, so each link carries at most one record
per cycle and the ring at most 8 record-hops per cycle. A pattern is bounded by its most loaded link or
egress, both at one record per cycle, and by each stop's ingress at one record per cycle.

A stop at class 3 can still receive every record that was admitted before the other stops saw its class.
A token field is at most one revolution old, so that is at most 24 records, plus 2 staged spills. This is
why class 3 starts with fewer than 26 of the 128 entries free.

The bench runs below measure each pattern. The bound is per source stop, in records per cycle.

================  ============================================  ===============================
bench run         traffic                                       bound
================  ============================================  ===============================
``neighbour``     stop s to s + 1, every engine ready           1 (each link carries one flow)
``uniform``       uniform over the seven other stops            0.25 (each link carries 28/7
                                                                = 4 times the rate)
``all_to_one``    engines 1 to 7 to stop 0                      1/7 = 0.143 (stop 0's egress and
                                                                the link into it)
``hot_spot``      fraction p to stop h, the rest to s + 1       1 / (1 + 6 p), 0.25 at p = 0.5
                                                                (the link into h)
``stall_one``     neighbour, engine e stalled for 2,000         1 for the seven other flows;
                  cycles                                        flow e - 1 to e stops at class 3
``short_stall``   neighbour, engine 4 stalled for 10 cycles     1 again at every stop once stop
                                                                4 has drained
================  ============================================  ===============================

``neighbour`` is the sustained workload and the saturated ring for power. It prints ``FIGURE
throughput_pct``, the lowest stop's delivered records per cycle in percent, which must be at least 99. It
also runs at ``SLOT_DEPTH`` 4 and 7 with the same goal.

In ``stall_one``, stop e spills every arrival until its fill reaches class 3. Stop e - 1 then keeps
records for e in its slot buffer, and when that is full its ingress stalls. This is the designed
back-pressure, and it affects only engine e - 1. When the stall ends, stop e drains at the refill rate
with class 3, and then takes records directly again. ``short_stall`` is the same case at its smallest,
and it must return to one record per cycle at every stop. If ``uniform`` also addresses the own stop,
whose records go once round the ring, each link carries 36/8 = 4.5 times the rate and the bound is 2/9 =
0.22.

Waiting bound
-------------

A record r waits at stop s, and its destination admits it throughout. We derived the bound by hand from
ring stop rules 3 to 8 of the interface. It assumes that every record is consumed when it first reaches
its destination. A record that passes for want of a spill credit goes round again, and the bound does not
cover that.

The derivation rests on one fact. A slot that leaves s comes back to s exactly 24 cycles later. While s is
starving it marks every record that passes it. Each such record is consumed at its destination, and its
slot then either carries an aged record of the freeing stop or travels on reserved until a stop takes it
or it reaches s. So a slot that s marked comes back reserved unless another stop took it on the way.

- Without hold-off. A reserved slot that passed s earlier is taken, or back at its own source and
  released there, within 24 cycles. After that, another stop x can take at most one reserved slot before s does. To
  take a second, x must first let seven reserved slots pass. Each of those goes on towards s and is taken
  by a stop between x and s, or else reaches s. By induction from the stop just before s, each stop
  between takes at most one, and there are at most six of them. Of the next eight slots that s marks, at
  least one therefore comes back reserved, so s is served within 24 + 8 + 24 - 1 = 55 cycles.
- Hold-off. After a take, s must let seven reserved slots pass. The same induction, allowing for the at
  most six reserved slots that pass s meanwhile, lets the other stops take at most 15. Of 22 slots that s
  marks after the first revolution, at least seven come back reserved, so the hold-off ends within 24 +
  22 + 24 - 1 = 69 cycles.
- Order. Records leave a stop oldest eligible first, so at most ``SLOT_DEPTH`` records are served ahead
  of r, each taking at most 69 + 55 = 124 cycles once it is aged.

The wait of an admissible record from ingress is therefore at most ``AGE_LIMIT`` + (``SLOT_DEPTH`` + 1) x
124 cycles. This is 900 cycles at the reset values (``AGE_LIMIT`` 32, ``SLOT_DEPTH`` 6) and 1,247 cycles
at the largest settings (255 and 7). The bound is loose. Each case in tests/cases states its own
``expect_wait_max``, which is at most this bound, and the bench reports the largest wait of every run.

The bound holds whether or not a reserved slot that a stop sends out counts towards that stop's own
hold-off, because such a slot goes on downstream exactly like one that has passed the stop.

Port budgets
------------

The block's budgets are the specification's: 380 ps each way on the engine ports, 1.25 ns on AHB-Lite,
and 45% of the period on the TAP and scan ports. The tile's budgets follow from them. The full set is in
Monkfish-RING constraints.

=====================  =================================================================
tile ports             tile budget
=====================  =================================================================
engine ports           380 ps outside the tile on ``eng_in_*`` and ``eng_out_*``, as at
                       the block, because the block pin is 2 um away and the path has no
                       cell
``eng_out_tready``     about 500 ps inside the tile to the egress pop and the output
                       register (943 - 30 - 380 ps, less setup)
ring links             300 ps inside each tile on ``ring_in_*`` and ``ring_out_*``, which
                       leaves 313 ps of the 913 ps for the wire between, turns included
spine ports            300 ps inside the tile on the spill, refill, configuration, status
                       and reset ports, the rest for the top
``scan_in``,           45% of 10 ns outside the tile, as at the block
``scan_out``
``scan_en``            5 ns outside the tile (4.5 ns at the block pin and 0.5 ns for its
                       distribution)
``stop_id``,           constant, not timed
``test_mode``
=====================  =================================================================

The AHB-Lite and TAP ports end in the top, so the tile has no budget for them.

Modes
-----

==========  ==============================================  ==========================================
mode        clocks                                          held constant
==========  ==============================================  ==========================================
func        ``ring_clk`` 0.943 ns, ``fab_clk`` 2.5 ns,      ``test_mode`` 0, ``scan_en`` 0
            ``tck`` 20 ns, all asynchronous
shift       ``ring_clk`` and ``fab_clk`` at 10 ns as one    ``test_mode`` 1; ``scan_en`` is timed
            synchronous pair, ``tck`` 20 ns                 as a port, not held
capture     as in func                                      ``test_mode`` 1, ``scan_en`` 0
mbist       as in func                                      ``test_mode`` 0, ``scan_en`` 0; the
                                                            sequencer drives the macros, and the
                                                            tiles and bank controllers are in reset
==========  ==============================================  ==========================================

The tile has func, shift and capture. In mbist it is held in reset, and its timing is that of func.

Scan
----

The block has 32 chains. Each starts at a ``scan_in`` pin, runs through a segment of top flops and a
lockup latch, then through one of the four chains of a tile, and ends at the matching ``scan_out`` pin.
The chains are ordered by placement.

==============================  ==============================================================
item                            figure
==============================  ==============================================================
tile chain                      5,400 / 4 = 1,350 flops (estimate), the same in all eight tiles
top segment                     about 6,300 / 32 = 197 flops (estimate)
chain length                    about 1,547 flops, all within 2% (31 flops)
lockup latches                  32 at tile entry, plus one at each clock-domain change in a
                                top segment
==============================  ==============================================================

The tile's four chains differ by at most one flop, and every tile is the same, so the balance is set in
the top. Its segments are cut so that every chain is within 31 flops of every other. A segment that holds
``fab_clk`` flops puts them first, followed by a lockup latch, then its ``ring_clk`` flops.

The lockup latch (``DLLx1``, open while its clock is low) stands in the top, beside the tile's
``scan_in`` pin, on the clock of the flop that drives it. It holds the data for half a shift period, so
the skew between the top's branch and the tile's flops cannot cause a hold failure. ``SDFHx1`` has only
an inverted output, so each chain inverts once per flop, and the scan shift simulation expects each
chain's parity.

Two groups of registers are left out of the chains:

- The ``tck`` registers of the TAP. They use the kit's asynchronous-reset flop on ``trst_n`` so that TRST
  acts without TCK, and that flop has no scan version. Keeping them out also leaves the TAP usable while
  the chains are loaded.
- The reset synchronizers. They assert asynchronously, so they too need the asynchronous-reset flop, and
  in ``test_mode`` they are bypassed to the pins, so their outputs drive nothing that a test could see.

The clock gates are ``ICGx1`` cells whose SE pin is ``scan_en``, so gated flops shift. The macros are
outside the chains and are tested by MBIST.

Memory BIST
-----------

March C- makes 10 operations per address, 2,560 per macro, on all eight macros at once, one operation per
ring cycle. The session also takes the start across to ``ring_clk`` (3 cycles), puts the tiles and bank
controllers in reset (2 cycles), drains the compare stage and releases the reset (7 cycles), so it lasts
2,572 cycles. A TCK cycle is 20 / 0.943 = 21.2 ring cycles. An instruction scan from Run-Test/Idle takes 6
TCK cycles plus one per bit, and a data scan 5 plus one per bit.

==============================================  ==========  ===============
step                                            TCK         ring cycles
==============================================  ==========  ===============
Test-Logic-Reset (TMS high) and Run-Test/Idle   6           127
instruction ``MBIST_CTRL`` (4 bits)             10          212
data 1 into ``MBIST_CTRL``, start on Update-DR  6           127
MBIST session                                   122         2,572
instruction ``MBIST_STATUS``, during session    10          overlapped
done crossing back to ``tck``                   3           64
data scan of ``MBIST_STATUS`` (74 bits)         79          1,676
total                                           226         about 4,800
==============================================  ==========  ===============

With the ring's 32-cycle reset before it, the netlist simulation takes about 4,830 cycles against the
20,000 allowed. A bench that polls the status with full scans instead of waiting needs up to two more
scans, about 5,700 cycles, which is still within the limit.

Checks outside the sign-off command
-----------------------------------

===============================  ===============================================================
check                            what it holds
===============================  ===============================================================
flat timing                      clock insertion and skew above, hold across the levels, with
                                 each level's routed netlist and parasitics
floorplan check script           utilization, outline and aspect, channels, keep-outs, pin
                                 sides, macro orientation, routing layers, chains
shift IR                         static drop in scan shift, both levels together, within 3%
chain lengths                    32 chains within 2% of each other
scan shift simulation            a pattern through every chain
four-state reset simulation      no control output unknown after reset
MBIST netlist run                the sequence above on the final netlist, every macro passing
SLVT share, hold-buffer area     at most 32% of cells, under 8% of cell area
===============================  ===============================================================

The testbench also has directed runs beyond the traffic patterns above: ``bank_collision`` (spill and
refill on both stops of a bank at once, with the 6-cycle assertion), ``random_tready`` (random
``eng_out_tready`` on every egress), ``reset`` (each reset alone in mid-traffic, the first access after
each reset, minimum lengths alone and together from a random start and in each cycle of a handshake),
``blocked_engine`` (an engine stalled for good), ``starve_ring`` (streams 6 to 7, 7 to 1, 1 to 2 and so
on), ``reserve_release`` (all to one stop until every source is aged, then neighbour traffic, which must
return to one record per cycle), ``reserve_fairness`` (engines 1 to 7 to stop 0 at ``AGE_LIMIT`` 32
while engine 0 sends to stop 1, every wait within the bound), ``mbist_traffic`` (MBIST started in
mid-traffic) and ``trst`` (TRST with TCK stopped, then IDCODE).
The counterexamples of the protocol models and the cases in tests/cases run through the same bench.
