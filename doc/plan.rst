Monkfish-RING plan
==================

Monkfish-RING is built at two levels. The ring stop ``ring_tile`` is hardened once and placed eight times.
The block ``monkfish_ring`` places the eight tiles in two rows of four around a spine that holds the four
bank controllers with their eight ``fakeram_256x128`` macros, the refill arbiters, the MBIST sequencer, the
TAP and the register block. The ports, records and ring rules are given in the Monkfish-RING interface.
Here we derive the sizes, budgets and bounds behind them. The wide-memory derivative
``monkfish_ring_wide``, on four wider macros, has a section of its own at the end.

The tile and block outlines come from synthesis and placement (tile-synth-1, place-2), the refill rate,
throughput and MBIST figures from the testbench on the RTL (bench-1), and the waiting bound from the
protocol models (model-1). The budgets and aims below were set before any clock tree, routing or
extraction had been run. The figures measured since, on routed and extracted layouts at SS and FF, name
the run that made them, and a figure that names no run is a budget or an estimate.

Tile size
---------

The slot-buffer depth sizes the tile. We synthesized it at three depths (tile-synth-1):

=============  ======  =========  ==========
SLOT_DEPTH     cells   registers  area (um2)
=============  ======  =========  ==========
4              10,242  4,712      1,883
6              11,294  5,277      2,105
7              11,708  5,561      2,206.9
=============  ======  =========  ==========

Depth 7 comes nearest the estimate of 24,000 cells, so it is the RTL's default. The register count is as
estimated (5,561 against 5,400), but the other cells came out at 6,147 instead of 19,000, mainly because
the wide registers load through clock gates and need no hold multiplexers (tile-synth-1). We neither pad
the tile nor cut its function.

The planned size follows the design at depth 7, the largest legal depth: 12,000 cells a tile, with the
size check's ceiling at twice that (24,000). The top's own logic keeps its plan of 17,000 cells (ceiling
34,000). The requirements' first estimate was 209,000 cells for the placed block. The block has about
111,000 cells at synthesis (8 x 11,708 in the tiles and 17,583 of the top's own, tile-synth-1) and about
170,000 routed: a tile 15,830 (signoff-4) and the top's own 43,005 (signoff-top-5), taps and fill left
out. The gap to the estimate is the tile's, for the reasons above. The
top's own cells more than double in layout, because every port gets a buffer of its own (4,146), and
the wires along the spine and to the tiles are repaired for setup and slew (about 19,700 buffers).

Scan insertion replaces every flop with its scan twin, which is larger. Sized from the area before scan,
the first placement ended at 70.7% (tile-place-1), so the floorplan counts each flop at the area of its
scan twin. At depth 7 that gives 2,612.3 um2 (place-2), and the outline follows from it:

- at 58%, the cells need 2,612.3 / 0.58 = 4,503.9 um2 of core;
- at 1:1.5 the width is sqrt(4,503.9 / 1.5) = 54.80 um, rounded to 1,015 sites of 0.054 um, 54.810 um;
- the height is 1.5 x 54.81 = 82.22 um, rounded to 305 rows of 0.270 um, 82.350 um.

The core is 54.810 x 82.350 um (4,513.6 um2, ratio 1.502), so the cells fill 57.9% of it at the
floorplan. A margin of 1.08 um (20 sites, 4 rows) on every side makes the die 56.97 x 84.51 um. After
placement the tile holds 12,158 cells of 2,670.4 um2 at 59.8% (place-2).

The core has an odd number of rows, so its south and north edges end in different rails, which swap when
the tile is turned. This does not matter to the block, which reaches the tile's supply through the tile's
M6 straps.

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

The pins of an edge are spread evenly over it, bits in order, alternating between its two layers, and
stay 2 um from each corner for the top's turns. The clock pin sits in the middle of the south edge, and
the rest of that edge is split in two halves of 25.49 um: the spill, credit, configuration, stop number
and reset pins to the west, and the refill, status, scan and test pins to the east. The pitches are
0.036 um on M3, 0.048 um on M4 and M5 and 0.064 um on M6.

=============  ===========  ===========  =====  ===========  =========================  ===========  ======
edge           length (um)  span (um)    pins   pins per um  one layer's pin spacing    tracks in    tracks
                                                                                        span         used
=============  ===========  ===========  =====  ===========  =========================  ===========  ======
N              56.97        52.97        516    9.7          0.205 um (5.7 M3 or 4.3    1,471 +      20%
                                                             M5 pitches)                1,103
S, west half   56.97        25.49        279    10.9         0.183 um (5.1 or 3.8)      707 + 530    23%
S, east half                25.49        283    11.1         0.180 um (5.0 or 3.75)     707 + 530    23%
W, E           84.51        80.51        272    3.4          0.592 um (12.3 M4 or 9.3   1,677 +      9%
                                                             M6 pitches)                1,257
=============  ===========  ===========  =====  ===========  =========================  ===========  ======

The south edge is the densest. Its M3 pins are five tracks apart and its M5 pins three or four, which
leaves free tracks between them for pin access. Routing has not been run, so pin access is not yet shown.

Bit i of ``ring_in_slot`` and bit i of ``ring_out_slot`` are placed at the same height, so a link runs
straight across the channel between two tiles of a row. Because the tile is turned as a whole, this holds
in the lower row too. A turned tile's pin at offset u from its edge lands at x + W - u, and with the kit's
stock track offsets the two layers of one edge could not both meet the block's tracks after the turn
(top-place-1). Both levels therefore read one track set, with M5 at an x offset of 0.015 um and M6 at a y
offset of 0.020 um, against 0.009 um on M3 and 0.012 um on M4. The placer then moves every tile, upright
or turned, by less than a track pitch onto the tracks (top-place-1).

Block floorplan
---------------

The upper row holds stops 0 to 3, west to east, upright (R0), with the engines on the north edge. The lower
row holds stops 7 to 4, west to east, turned (R180), so that their engines face south and their spill
ports face the spine. The ring runs east along the upper row, turns down outside the east column (stop 3
to stop 4), runs west along the lower row, and turns up outside the west column (stop 7 to stop 0).

The turns cannot cross a tile, because pin access blocks M1 to M6 over it. Each turn carries 272 wires on
M5 and M7 in a channel outside its end column. M5 and M7 together give 1/0.048 + 1/0.064 = 36.5 tracks per
um, so the wires need 7.5 um. We give each turn channel 12 um, which leaves about 40% of its tracks for
the turn's repeaters and the power straps. A bit that leaves stop 3 at height h arrives at stop 4 at the
same height from the top of the turned tile, so a turn wire is about 120 + 2h um long, at most about
290 um.

Each bank stands under its column and serves the two stops of that column. Its two macros are
16.72 x 84 um, with all their signal pins on M4 at the west edge of the LEF, so the west macro is mirrored
(MY) and the east one is upright (R0). Both pin edges then face the bank logic between them. The spine is
100 um high (98.67 to 198.67 um), the macros' 84 um plus 8 um above and below for the bank's request,
staging and read-data registers. Its middle 30 um holds the TAP, the register block and the MBIST
sequencer, under the channel between columns 1 and 2, where the clock trunk arrives. Banks 0 and 1 fill
the spine west of it and banks 2 and 3 east of it, each 56.97 um wide with 23.53 um between its two
macros (place-2). The centre block is 20 um wider than the channel above it, so banks 1 and 2 lie 10 um
outward of their columns.

The channels between tiles in a row carry only the straight ring links and the clock trunk, and the
channels between the tile rows and the spine carry the spill and refill wires and the spine's clock and
control branches. We give both 10 um. The outline follows from the tile of place-2:

======================  =========================================  ===============================
direction               sum                                        size (um)
======================  =========================================  ===============================
width                   2 turn channels of 12,                     281.880 (5,220 sites)
                        4 tiles of 56.97, 3 channels of 10
height                  2 edge bands of 4.16, 2 tiles of 84.51,    297.34, rounded up to 297.540
                        2 channels of 10, spine of 100             (1,102 rows)
======================  =========================================  ===============================

The block is 281.880 x 297.540 um (top-route-3), and the rounding leaves 4.36 um above the upper row.
Each edge band holds the tile's 2 um halo and 8 rows for the port buffers of the tile's 516 engine ports,
which need 139 um of row at 0.27 um each, against 456 um in the band. With a margin of 2 um the ports met
the tile pins with no buffer between, which sign-off's electrical check refuses (signoff-top-2). The
plan's estimate of 334.7 x 331.0 um was built on a tile of 70.20 x 105.30 um that assumed 19,000 other
cells. The real tile is 13.23 um narrower and 20.79 um lower, which takes 52.92 um off the width and
41.58 um off the height. The channels beside the spine are each 1.9 um wider than in the estimate and
give 3.8 um of the height back.

==========================  ====================================  ==========  ===========
object                      x (um)                                y (um)      orientation
==========================  ====================================  ==========  ===========
column c, upper (stop c)    12 + 66.97 c                          208.67      R0
column c, lower (stop 7-c)  12 + 66.97 c                          4.16        R180
bank b, west macro          12 + 56.97 b (banks 0 and 1),         106.67      MY
                            155.94 + 56.97 (b - 2) (banks 2, 3)
bank b, east macro          west macro + 40.25                    106.67      R0
centre block                125.94 to 155.94                      spine
==========================  ====================================  ==========  ===========

These are the nominal origins, from which the placer moves each tile onto the tracks. The block's engine
pins lie on the north and south edges straight across from the tile pins they feed, on the same layer,
4.36 um (north) and 4.16 um (south) away, with each port's buffer in the band between. ``ring_clk`` enters on the north edge at x = 140.94 um, the
middle of the channel between columns 1 and 2. The ``fab_clk``, ``tck``, AHB, TAP, reset and test pins
lie on the west edge at spine height, and each scan chain's pins on the edge nearer its tile (stops 0, 1,
6 and 7 on the west, stops 2 to 5 on the east).

The tiles take 38,516 um2 and the macros 11,236 um2 of the 83,871 um2 outline. The top's own logic came
out at 17,583 cells (tile-synth-1), and after placement it fills 67.3% of the rows left between the tiles
and macros (place-2).

Clocks
------

``ring_clk`` runs down a trunk from the north pin to the middle of the spine, and a balanced tree along the
spine feeds each tile's clock pin, the top's registers and the macros. The tree is balanced at the flops,
not at the tile pins. A tile pin receives the clock earlier by the tile's mean insertion delay, measured
on the tile's clock tree. The top's registers and the macros' clock pins sit behind a delay trunk that
adds the same amount, so that every sink of the block is clocked at about the same time.

The tree builder balances each tile as one sink, made early by its view's insertion, but where the tile
pins land against the block's own flops follows the trunk, which turns with the placement. Left alone,
it clocked the tiles' flops up to 28 ps ahead of the block's flops at SS (holdbuf-1, block-recovery-1),
and every path that a tile launches into the block then needed hold padding. The tree stage therefore
aims each tile clock pin so that the tile's mean flop is clocked 3 ps after the block's mean flop, at SS
and at FF. A pin keeps its leaf with the leaf resized, takes a driver of its own on an ungated tree net
nearby, or gets delay buffers, whichever brings it nearest the aim on global routes. The 3 ps favour the
tiles' launches into the block, which outnumber their captures. The target is 10 ps off the block's own flops at
either corner. Since Release 1.4 the stages report against 10 ps and stop beyond 15 ps, since the
1.2 GHz layout keeps two tiles 11.0 and 11.5 ps late at FF (grade-build-1). The extracted wires move every clock earlier,
the block's short leaves more than the tiles, whose last 190 ps lie inside their views, so the routes
left tiles up to 13 ps later than on global routes (block-trim-1). The recovery stage after routing
therefore measures every tile on the extracted wires again, trims the cells that serve that tile alone,
and stops in the same way.
Two tiles may then differ by up to 20 ps, which the ring links between them must absorb. The ring link
budgets below leave nothing for that, so the block's sign-off and flat timing judge the links with the
tiles' actual arrivals at SS and FF. The macros' aim counts from the top's own flops, not from the
tiles'.

Inside the tile the tree is built from ``BUFx4`` and ``BUFx8`` with a ``BUFx8`` root. The tree builder
puts the root cell at the head of every gated branch too, and ``BUFx12f`` there drew 0.86 mW of the
tile's 1.49 mW of clock buffers (tile-recovery-1).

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

The SRAM macros' clock pins are clocked ahead of the flops on purpose, by an aim of 35 ps at SS, because
a macro needs 50 ps of hold on every input and its read data is taken a cycle later. A macro clock pin is
a register's clock pin too, so the skew is held twice to its 100 ps: between flops, and over every
``ring_clk`` sink with the macros. At an aim of 65 ps the second figure was 108.9 ps at SS (flat-3). Flat
timing through both levels measured these figures on the signed-off levels (flat-3):

==========================================  ============  ============  ============
figure                                      limit         SS            FF
==========================================  ============  ============  ============
tile clock pin to the tile's flops          350 ps        199.7 to      116.4 to
                                                          202.6 ps      119.0 ps
block pin to any flop or macro clock pin    595 ps        391.3 ps      239.5 ps
skew over every ring_clk sink, macros too   100 ps        62.8 ps       39.9 ps
skew between any two flops of the block     100 ps        42.2 ps       28.7 ps
skew inside a tile                          80 ps         13.8 ps       13.3 ps
SRAM clock pins ahead of the mean flop      aim 35 ps     20.3 to 33.7  17.6 to 23.5
                                                          ps            ps
==========================================  ============  ============  ============

The tile pins received the clock within 28 ps of each other with derates at SS (top-route-3), against
the aim of 20 ps, because the block's tree balances the tiles' flops and not their pins. The flat skew
between any two flops stays within the 100 ps limit all the same.

``fab_clk`` and ``tck`` enter on the west edge and feed only the middle of the spine. They are
asynchronous to ``ring_clk`` in every mode except shift.

Ring reset
----------

``ring_rst_n`` goes through the reset synchronizer and three distribution stages. The first stage takes
the MBIST hold, the second drives each tile's and bank's ``ring_rst_early``, and the third its
``ring_rst``. The stages belong to the synchronizer: they assert with it without a clock edge and release
one cycle apart, so the whole ring leaves reset on one ``ring_clk`` cycle. Beside the first two stages a
second pair without the MBIST hold drives each tile's ``eng_rst_early``. Each tile gates ``eng_in_tready``
with ``ring_rst_early`` and ``eng_out_tvalid`` with ``eng_rst_early``, so both fall as soon as the pin
falls, also at power-up (Monkfish-RING interface, Resets). A session resets the tiles but leaves the record
on offer at each engine's output until the engine takes it, as AXI4-Stream requires. With clocked stages the tiles ran from their power-up
state until the reset reached them (bench-1, design review D1).

Power
-----

Each rail's bumps lie on a 50 um grid, the VSS grid moved by half a pitch from the VDD grid, and the chip's
array runs on past the block's edges. Within that array no point is more than about 35 um from a bump of
each rail. The block's outline holds 5 x 5 VDD and 6 x 6 VSS bumps, and each tile lies under about two of
each. The bumps feed an M9 and M8 mesh with a 10 um pitch on each rail. Each rail's M9 straps lie 1 um
west of its bump centres and its M8 straps 1 um south of them, so each 16 um pad covers one whole M9
strap of its rail. The analysis feeds each bump on that strap alone, at four points along the pad, which
gives 100 VDD and 144 VSS feed points. Via stacks reach the tiles' M6 straps and the spine's M5 and M6
grid, which crosses the macros' M4 rails. Each macro is counted at 4 mW.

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

Scan shift runs at 100 MHz, a tenth of the ring clock. The sign-off command judges the drop at the
workload's power, so our own check (``make check-ir-shift``) runs the same static analysis with every
register's output toggling in each shift cycle, the worst pattern, at TT. It holds each level to its
share above and prints their sum. The macros count at 4 mW each in both analyses.

=====================================  ============  ============  ===============================
analysis                               VDD           VSS           run
=====================================  ============  ============  ===============================
tile, workload window (10.24 mW)       0.225%        0.326%        signoff-4
block, workload window (149.3 mW)      1.187%        1.042%        drop-2
tile, scan shift (3.14 mW)             0.054%        0.068%        drop-2
block, scan shift (65.5 mW)            0.357%        0.283%        drop-2
both levels in scan shift              0.411%        0.351%        drop-2
=====================================  ============  ============  ===============================

Sign-off takes the workload's power over its window of saturated traffic (power-1). The block's drop
rose from 1.03% (signoff-top-4) to 1.45% with the relayout of flat-3, against its share of 1.8%. Two
faults of the grid showed only
once the drop was analysed at the bumps. The M7 straps ended at their last crossing over a tile, so the
rows of the edge band above the upper tiles got VSS only from the channels, and the rail along the die's
north and south edges had few vias, since most would have stood outside the die. Sign-off read 5.85%
on VSS at a port buffer there (signoff-top-3). The M7 straps now run to the die edge, and the outermost
rows are taken out.

Refill latency
--------------

Cycle 0 is the cycle in which ``refill_req`` is high at the tile pin. The stages are those of the
interface (Spill and refill):

=======  ===================================================================================
cycle    stage
=======  ===================================================================================
0        the tile's request register drives ``refill_req``
1        the bank's request register holds the request
2 + w    the arbiter drives the macros' ``addr_in`` and ``ce_in``, and the macros read
3 + w    the macros' output register, which is the top's read-data register, drives
         ``refill_valid`` and ``refill_data``
4 + w    the record is in the tile's refill register, at the input of the delivery leg
=======  ===================================================================================

The arbiter serves one read per cycle, reads before writes, and the upper stop's read first when both
stops of the bank have one waiting. Each stop has at most two refills in flight. An upper read therefore
never waits, and a lower read waits at most for the upper stop's two, so w is at most 2 and the record
lands by cycle 6, the interface's bound. The pipeline model checks the bound (model-1).

A refill is in flight from its request until it enters the egress buffer, so a stop refills at most 2
records in 6 cycles. The testbench measured 3.02 cycles per record for one draining stop and for both
stops of a bank together (bench-1). A draining stop therefore empties a full queue of 128 records in about
390 cycles. In bench-1 stop 5 drained a fill of 118 in 395 cycles.

Ring capacity and throughput
----------------------------

A passing record spends 3 cycles in each stop, so the ring holds 24 slots and a revolution takes 24
cycles. Each stop's decision stage handles one slot per cycle, so each link carries at most one record
per cycle and the ring at most 8 record-hops per cycle. A pattern is bounded by its most loaded link or
egress, both at one record per cycle, and by each stop's ingress at one record per cycle.

A stop at class 3 can still receive every record that the other stops admitted before they saw its
class. A token field is at most 22 cycles old when another stop reads it, and such records travel in the
ring's 24 slots, so that is at most 24 records, plus 2 staged spills. This is why class 3 starts at a fill
of 102, with 26 of the 128 entries free. The stop admits the records that its own engine addresses to
itself on its own field of a revolution before, which is 25 cycles old (Monkfish-RING interface, Tokens
and classes), so these are not bounded in the same way. A stalled stop pressed by its own engine and by its
upstream neighbour can reach a fill of 128, and rule 1 then sends further arrivals round.

The bound is per source stop, in records per cycle, and the measured rates are in percent of a record per
cycle (bench-1, seed 1, with seed 2 in parentheses where it differs).

================  ===================  =================================  ===========  ===========================
pattern           testbench run        traffic                            bound        measured (bench-1)
================  ===================  =================================  ===========  ===========================
``neighbour``     ``workload``         stop s to s + 1, every engine      1            100.00%
                                       ready
``uniform``       ``random_tready``    uniform over the seven other       0.25         11.3% (11.4%)
                                       stops
``uniform_self``  ``random_tready``    uniform over all eight stops       2/9 = 0.22   10.6%
``all_to_one``    ``random_tready``    engines 1 to 7 to stop 0           1/7 = 0.143  4.3%
``hot_spot``      ``random_tready``    half to stop 4, the rest to        0.25         8.7% (11.1%)
                                       s + 1
``stall_one``     ``blocked_engine``   neighbour, engine 5 stalled for    1 for the    100% on the other streams
                                       2,000 cycles                       other flows
``short_stall``   ``workload``         neighbour, engine 4 stalled for    1 again at   100.00%
                                       10 cycles                          every stop
================  ===================  =================================  ===========  ===========================

In ``uniform`` each link carries 28/7 = 4 times the rate, and with the own stop, whose records go once
round the ring, 36/8 = 4.5 times. In ``hot_spot`` with fraction p to stop h the link into h bounds the
rate at 1 / (1 + 6 p). The patterns other than neighbour traffic reached 30 to 45% of their bounds, for
which the interface sets no minimum.

``neighbour`` is the sustained workload and the saturated ring for power. It prints ``FIGURE
throughput_pct``, the lowest stop's delivered records per cycle in percent, which must be at least 99.
bench-2 measured 100% at the default depth 7 (Monkfish-RING verification, Testbench). Depth 4 has not
been measured yet.

In ``stall_one``, stop e spills every arrival until its fill reaches class 3. Stop e - 1 then keeps
records for e in its slot buffer, and when that is full its ingress stalls. This is the designed
back-pressure, and it affects only engine e - 1. When the stall ends, stop e drains at the refill rate
with class 3, and then takes records directly again. ``short_stall`` is the same case at its smallest,
and it must return to one record per cycle at every stop.

Waiting bound
-------------

A record waiting at a stop leaves within ``AGE_LIMIT`` + (``SLOT_DEPTH`` + 4) x 24 x 8 cycles in which it
is eligible, while the destinations of the records that pass its stop hold a spill credit and are below
class 3. The protocol models note derives it (Wait bound). A starving stop marks every passing record, and
a stop that takes a reserved slot lets the next 7 pass, so the starving stop gets a slot within 24 x 8
cycles. Each of up to ``SLOT_DEPTH`` + 3 older records for other destinations in its stop (slot buffer
and injection queue) takes one such turn, and the ageing adds ``AGE_LIMIT``.

The bound is 2,144 cycles at ``SLOT_DEPTH`` 7 and ``AGE_LIMIT`` 32, and 2,367 cycles at the largest
``AGE_LIMIT`` of 255. It is an argument, not a proof. The message model confirms it at its own size, where
the bound is 20 cycles and the largest wait found is 18 (model-1). The largest waits in the testbench were
103 cycles in ``workload``, 336 in ``random_tready``, 254 under all-to-one traffic in ``starve_ring``
and 101 in the case of review finding R4, at ``SLOT_DEPTH`` 6, where the bound is 1,376 (bench-1). Each
case in tests/cases states its own ``expect_wait_max``, at most this bound.

The bound does not cover a record that passes its destination for want of a spill credit and goes round
again.

Port budgets
------------

The block's budgets are the specification's: 380 ps each way on the engine ports, 1.25 ns on AHB-Lite,
and 45% of the period on the TAP and scan ports. The tile's budgets follow from them and are derived in
Monkfish-RING constraints (Tile ports).

=====================  =================================================================
tile ports             tile budget
=====================  =================================================================
engine ports           420 ps outside the tile (380 ps at the block pin and 40 ps for the
                       top's buffer and wire), 493 ps inside
``eng_out_tready``     493 ps inside the tile to the egress pop and the output register's
                       load
ring links             353 ps from the clock to the east pin, 393 ps from the west pin to
                       the register, 167 ps for the top's wire, an end turn included
spine ports            350 ps for the top (450 ps for the configuration), 563 ps inside
                       the tile from the pin (463 ps for the configuration) and 350 ps
                       from the clock to an output pin
``scan_en``            4.8 ns outside the tile in shift (4.5 ns at the block pin and
                       0.3 ns for its distribution)
``scan_in``            from the top's lockup latch, the falling edge of the 10 ns shift
                       clock plus 200 ps
``scan_out``           4.8 ns outside the tile in shift (4.5 ns at the block pin and
                       0.3 ns in the top)
``stop_id``            tied at the top and timed as a configuration input
=====================  =================================================================

The AHB-Lite and TAP ports end in the top, so the tile has no budget for them. The tile's worst placed
path runs from the reset input that gates ``eng_out_tvalid`` (``eng_rst_early``) to that output and
pays both port budgets, 350 ps in and 420 ps
out, with 31.0 ps of slack at SS with ideal clocks (place-2).

Speed grades and thresholds
---------------------------

Since Release 1.4 one layout per level serves two speed grades: the standard grade with ``ring_clk`` at
943 ps (1.06 GHz) and a 1.2 GHz grade at 833 ps. Every other clock, the block's port budgets and every
other target are the same in both. The layout is built against the 1.2 GHz grade's constraints, and each
level is signed off in both grades. At 833 ps the tile's port budgets are split again from the top's
delays measured on Release 1.3's routed block (Monkfish-RING constraints, At 833 ps). The engine's 380
ps stay at the block pin, so the tile's engine paths lose the whole 110 ps.

Synthesis maps to RVT and LVT, as before, and runs at 833 ps. SLVT is given by a threshold stage alone,
never by synthesis or repair. After placement, after the tree's setup repair, on global routes and on
the extracted wires of the routed tile and block, the cells of every setup path under 15 ps at SS take
their SLVT twin, worst paths first. A swap is kept only where the worst setup slack through the cell
gains at least 0.5 ps and hold through the cell stays at its value or above 0 ps, since the hold repair
that follows pads the short branches. SLVT stays under 25% of a level's cells, inside the
specification's 32%. Clock cells, lockup latches, spares and hold buffers keep their threshold, and hold
repair may not use SLVT delay cells. The twins share outline and pins, so a swap on a routed database
needs no new wires.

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
The top's segments are ordered by placement. The tile's chains are stitched by placement first and
stitched again once the tile's tree is built, along the tree, so that consecutive flops share a leaf
branch.

==============================  ==============================================================
item                            figure
==============================  ==============================================================
tile chain                      1,390 or 1,391 of the tile's 5,561 flops, the same in all eight
                                tiles
top segment                     207 or 208 of the top's 6,640 scan flops
chain length                    1,597 to 1,599 scan cells, 0.13% apart
lockup latches                  32 at tile entry and 2 where chains 22 and 23 change from
                                ``ring_clk`` to ``fab_clk``
==============================  ==============================================================

The tile's four chains differ by at most one flop, and every tile is the same, so the balance is set in
the top, whose segments differ by at most one flop. Stitched by place alone, 795 of the tile's 800
hold-padded shift hops ran from one clock leaf to another (holdbuf-2). The second stitch walks the
built tree depth first, the nearest branch and then the nearest flop, and keeps each chain's flops,
ports and length. Each chain's last flop stays last, because the way from it to ``scan_out`` passes
cells that the logic shares. 5,167 of the 5,557 links then lie inside one leaf branch, and the tile's
shift paths need 5 hold buffers instead of 802 (tile-recovery-1). A chain takes its flops one clock gate at a time,
and each gate's group is swept in bands of 2.7 um, so that most shift paths stay on one branch of the
tree. Taken by location alone, the chains jumped between the bank controllers' gated branches, and
hold repair put 7,393 buffers on the block, most of them on those paths (top-route-3). A segment that
holds ``fab_clk`` flops puts them last, after a lockup latch, so that every ``scan_in`` pin feeds a
``ring_clk`` flop, against whose clock the scan ports are timed.

The ``chains`` target traces each chain in the final database and writes the chain definitions that
test pattern generation needs, ``ring_tile_chains.txt`` and ``monkfish_ring_chains.txt``. Each file
gives, for every chain, its ports, length, lockup latches, inversions and clocks, and then its cells in
shift order with their clock and whether their captured value arrives inverted. The block's file names
each tile segment by the tile's chain, whose cells the tile's file lists.

The lockup latch (``DLLx1``, open while its clock is low) stands in the top, beside the tile's
``scan_in`` pin, on the clock of the flop that drives it. It holds the data for half a shift period, so
the skew between the top's branch and the tile's flops cannot cause a hold failure. ``SDFHx1`` has only
an inverted output, so each chain inverts once per flop, and the scan shift simulation expects each
chain's parity.

Two groups of registers are left out of the chains:

- The ``tck`` registers of the TAP. They use the kit's asynchronous-reset flop on ``trst_n`` so that TRST
  acts without TCK, and that flop has no scan version. Keeping them out also leaves the TAP usable while
  the chains are loaded.
- The reset synchronizers and the ring reset's distribution stages. They assert asynchronously, so they
  too need the asynchronous-reset flop, and in ``test_mode`` the synchronizers are bypassed to the pins.

The clock gates are ``ICGx1`` cells whose SE pin is ``scan_en``, so gated flops shift. The macros are
outside the chains and are tested by MBIST.

``test_mode`` reaches every tile and every bypassed synchronizer across the whole block. Every timed mode
holds it by case analysis, so repair sees no slew on it or on its inverted copy, while sign-off checks
both. The block's recovery stage therefore lists the nets over the slew limit with the case analysis
lifted, gives each quadrant's loads a buffer of their own, and feeds that buffer from the net's driver
through repeaters at most 50 um apart. With a single feed buffer half way, the driver's wire still
crossed the block, and six pins read up to 0.369 ns at SS against the limit of 0.32 (so-reset-1). With
the repeaters the worst pin of the block reads 0.223 ns (so-split-1).

Memory BIST
-----------

March C- makes 10 operations per address, 2,560 per macro, on all eight macros at once, one operation per
ring cycle. Around it the session takes the start across to ``ring_clk``, holds the tiles and bank
controllers in reset, and drains the compare stage before it releases the reset. The sequencer is busy for
2,576 cycles (8 of hold, 2,560 operations and 8 of drain), and ``eng<e>_in_tready`` is 0 for 2,577 of
them, from the second edge after busy rises to the third after it falls. A TCK cycle is 20 / 0.943 =
21.2 ring cycles. An instruction scan from Run-Test/Idle takes 6 TCK cycles plus one per bit, and a data
scan 5 plus one per bit.

==============================================  ==========  ===============
step                                            TCK         ring cycles
==============================================  ==========  ===============
instruction ``MBIST_CTRL`` (4 bits)             10          212
data 1 into ``MBIST_CTRL``, start on Update-DR  6           127
MBIST session, ports held                                   2,577
instruction ``MBIST_STATUS`` after the session  10          212
data scan of ``MBIST_STATUS`` (74 bits)         79          1,676
sum                                                         about 4,800
==============================================  ==========  ===============

The testbench measured 4,841 ring cycles from the instruction scan to the end of the status read, with
every macro passing (bench-1), against the 20,000 allowed. A netlist run that starts from power-up adds
the ring's 32-cycle reset and the TAP's reset, about 160 cycles. The final-netlist check polls the status
from the start instead, and its third scan is the first to find the session done. It counts from the
Update-DR that starts the session to the end of that scan, 10 + 3 x 79 = 247 TCK cycles, and took 5,239
ring cycles with every macro passing (checks-2). Its resets, IDCODE read and start add about 1,350
cycles before that.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after tape-out can be made in metal alone. They are
placed in clusters beside the logic that a fix is likeliest to touch, which we take to be every register
of a level except its data lanes. In the tile these control registers are the decision and its copies,
the token and age accounting of the link and slot buffer, the injection queue's pointers and the spill
port's state, 494 of its 5,561 flops. The data bits of the slot buffer, injection queue, egress buffer,
spill and refill registers and the link's record entries are left out. In the block the control
registers are the bank controllers' pointers and refill state, the register block on both sides of its
crossing, the TAP, the MBIST sequencer and the reset stages, 1,724 flops. The staging entries and refill
data of the bank controllers are left out.

One cluster holds the cells below. Together they build the usual fixes: an inverted or added condition
(INV, NAND2, NOR2, XOR2), a gated enable (AND2, AO21), a 2:1 select (AO22 with an INV), an added register
stage or a sticky status bit (a flop with an AO21 or OR2), and a changed reset value (the tie cells, with
an AND2 or OR2 ahead of a flop, or the asynchronous-reset flop at the block). The flops are of the kinds
that the design uses. The tile resets its registers synchronously through logic, so its flops are all
``SDFHx1``. The block also uses ``DFFASRHQNx1`` for the TAP and the reset stages, and each of its
clusters has one.

====================  =====  =====================================================
cell (RVT)            count  used for
====================  =====  =====================================================
``INVx2``             2      an inverted signal, a select's second phase, a delay
``BUFx2``             1      a load split or a longer wire
``NAND2x1``           2      an added or inverted condition
``NOR2x1``            2      an added or inverted condition
``AND2x2``            1      a gated enable, a synchronous reset
``OR2x2``             1      a set term, a sticky bit
``AO21x1``            1      an enable with hold, a sticky bit
``AO22x1``            1      a 2:1 select
``XOR2x1``            1      a polarity or a compare
``SDFHx1``            2      an added register stage or status bit
``DFFASRHQNx1``       1      a register with an asynchronous reset (block only)
``TIELOx1``           1      holds the spare inputs low; a constant for a fix
``TIEHIx1``           1      holds the reset and set pins high; a constant for a fix
====================  =====  =====================================================

The stage ``spares`` runs after placement at each level (``flow/spares.tcl``). It cuts the core into
squares, 12 um in the tile and 20 um in the block, and gives each square that holds control registers a
cluster. The cluster is laid on free sites of the rows around the control register nearest the middle
of the square's registers, clear of taps, macros and other clusters, and fixed there. Detailed placement
then moves the logic cells that it covers. The stage measures, for every control register, the distance
to the nearest spare of each kind, and fails when one is farther than 14 um in the tile or 26 um in the
block. The tile's are at most 11.3 um away and 3.7 to 4.5 um on average by kind, and the block's at most
23.6 um and 5.7 to 6.5 um.

Every spare input is tied. Gate inputs and a flop's D, SE and SI pins go to the cluster's ``TIELOx1``,
and the reset and set pins of ``DFFASRHQNx1`` to its ``TIEHIx1``, so each spare draws only leakage. Gates
and tie cells are marked dont_touch, so that repair and buffer removal leave them alone. The flops stay
free, since the clock tree builder must connect their clock pins. A spare flop's clock pin is on the
ungated clock of the control registers around it (``ring_clk``, ``fab_clk`` or ``tck``), so that a fix
uses it without any change to the tree. In the tile the spare flops are sinks of the tree. In the block
they joined the tree as sinks at first and raised its skew at the flops from 49 to 66 ps, because some
clusters serve a lone register far from the others. They are therefore hung after the tree is built,
each on the ungated leaf net of the nearest register of its own clock. SE is held low and SI tied, so the
spares are on no scan chain, capture only 0 in either mode, and leave the chains as long as before.

================  =========  ========  =====  ================  ==================
level             clusters   cells     area   share of cells    control registers
================  =========  ========  =====  ================  ==================
tile (each)       22         352       42.3   1.56%             494
block, own        45         765       103.7  1.90%             1,724
================  =========  ========  =====  ================  ==================

The shares are of the standard-cell area at the stage, before the clock tree and hold repair. That is
within the 1% to 2% of common practice, and enough for the fixes that a metal ECO is meant for, a few
gates and at most a few flops at one register, with a cluster of each kind within reach of every
control register. The eight tiles and the block hold 3,581 spare cells in all.

The tile's outline stays at its RTL freeze. Its 58% starting utilization counts the synthesized logic
alone, since the spares join after placement, and they add 0.9 points to the placed utilization. Both
outlines are unchanged. The tile's pins follow its pin plan, which places each pin at a computed spot,
and came out as 1.0's. The block's engine pins and ``ring_clk`` are placed across from the tile pins, but
its west and east pins were chosen by the pin placer from the netlist, and with the spares in it moved
103 of them, which the comparison with 1.0's abstract failed. Since 1.1 the floorplan draws those 161
pins from a file written from 1.0's abstract (``flow/monkfish_ring_pins.tcl``, by ``make
freeze-pins``), shape for shape, and stops on a port that neither that file nor the engine pin plan
places. Each level's abstract is therefore 1.0's (abstract-2). The spares sit under the obstructions that
already cover every routing layer of the outline, so no obstruction changes.

Checks outside the sign-off command
-----------------------------------

Each runs in ``make signoff`` after the sign-off runs, on the final netlists and databases, and each was
seen to refuse a bad input (checks-2).

===========================  ==============================================  ==============================
check (make target)          what it holds                                   result
===========================  ==============================================  ==============================
flat timing                  setup and hold over both levels and across the  passes in every mode at SS
(``check-flat-timing``)      tile pins, insertion and skew above, from each  and FF (flat-3)
                             level's routed netlist and parasitics
flat timing at placement     setup over both placed levels with the          +54.7 ps at SS in every
(``check-flat-timing-        placer's estimates and ideal clocks, against    functional mode, in CI
placed``)                    -47 ps                                          (flat-placed-1)
floorplan check script       utilization, outline and aspect, channels,      passes at both levels after
(``flow-check``,             keep-outs, pin sides, macro orientation,        placement, in CI
``top-check``)               routing layers, chains
scan chain hand-off          every chain traced in the final database,       1,390 to 1,391 and 1,597 to
(``chains``)                 lengths within 2%, the chain definitions        1,599 cells (checks-2)
                             written
scan shift simulation        a pattern through every chain of the final      every chain of both levels
(``check-scan-shift``)       netlists                                        (checks-2)
four-state reset simulation  no control output unknown after reset, on the   none unknown (checks-2)
(``check-reset-x``)          final block netlist
MBIST netlist run            the sequence above on the final netlist,        5,239 cycles, every macro
(``check-mbist-netlist``)    every macro passing                             passing (checks-2)
throughput                   saturated throughput at ``SLOT_DEPTH`` 4 to 7   100% at each (throughput-1)
(``check-throughput``)
SLVT and hold buffers        SLVT at most 32% of cells, hold buffers under   0%; 6.2% and 2.0% (checks-2)
(``check-cell-shares``)      8% of cell area, at each level
shift IR                     static drop in scan shift, each level within    0.067% and 0.413%, 0.48%
(``check-ir-shift``)         its share                                       together (checks-2)
===========================  ==============================================  ==============================

The testbench's runs and what each covers are listed in Monkfish-RING verification. The counterexamples
of the protocol models and the cases in tests/cases run through the same bench.

Wide-memory derivative
----------------------

``monkfish_ring_wide`` is the block built again from the same RTL with ``WIDE_BANKS`` set. Each bank holds
whole records in one ``fakeram7_256x256`` (256 words of 256 bits, 33.25 x 84 um) in place of two
``fakeram_256x128`` (16.72 x 84 um), and one macro is enabled for each access. The tiles are Release 1.4's,
and the outline, pins, supply pins, bumps, ports, function, queue capacity, bank rows, arbiter, credits and
refill stages are the standard's. It runs at 1.06 GHz only.

The figures below are plan figures, derived from the two macros' LEF and Liberty views, the block's
tracks and the standard's runs, which they name. The layout placed the macros as planned here (banks 0
and 1 mirrored at their west end, banks 2 and 3 upright at their east end, the pin edges facing the
centre block), and its figures are in wide-place-1, wide-route-1, wide-so-1 and wide-hold-1. Its hold
buffers, 4.5% of its own cell area, exceed the 3.0% target, since its tiles' flops lie early at FF on
global routes (wide-hold-1).

Macro place and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank keeps its 56.97 um under its column. The macro takes 33.25 um of it, and the bank logic the
other 23.72 um beside the macro's pin edge. All 523 signal pins of ``fakeram7_256x256`` lie on M4 at the
west edge of its LEF: ``rd_out`` from y 0.05 to 36.79 um, ``wd_in`` from 39.74 to 76.49 um, ``addr_in``
at 79.44 to 80.47 um, and ``we_in``, ``ce_in`` and ``clk`` at 83.42 to 83.74 um.

The side of the bank logic follows from the data flow:

- Every record bit goes to or comes from both tiles of the column. The tile's spill pins and refill pins
  lie in opposite halves of its south edge, and the lower tile is turned, so each side of the column has
  one tile's spill pins and the other tile's refill pins, 512 record bits on each side.
- Banks 1 and 2 lie 10 um outward of their columns. With their logic on the side of the centre block, the
  farthest tile pin is 21.3 um from it (24.7 um in the standard, whose logic stood between the macros),
  and with the logic on the outer side it would be 41.3 um.
- For banks 0 and 3 the tiles favour neither side. The MBIST sequencer (12 nets to every bank and one
  fail bit back) and the clock trunk come from the centre block, so their logic also goes on the centre
  side.

So the pin edge faces the centre block. Banks 0 and 1 are mirrored (MY, pin edge east), and banks 2 and 3
are upright (R0, pin edge west). The macros keep the standard's y sense, read data in the lower half of
the edge and write data in the upper half, so the bank's rows keep their order.

==================  =============================  ==============  ===========  =================
bank                macro x (um)                   bank logic x    y (um)       orientation
==================  =============================  ==============  ===========  =================
0 and 1             12 + 56.97 b                   macro + 33.25   106.67       MY
                                                   to + 56.97
2 and 3             179.66 + 56.97 (b - 2)         macro - 23.72   106.67       R0
                                                   to macro
==================  =============================  ==============  ===========  =================

The cost lies in banks 0 and 3. The far half of each tile's south edge is up to 31.3 um from the bank
logic, against 14.7 um in the standard. Over the block, the spill and refill wires grow by about 8 mm of
horizontal run (10.6 mm more in banks 0 and 3, 2.4 mm less in banks 1 and 2), all on record bits that
change only on a spill or a refill.

Bank logic rows and the pin edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's cells are the standard's, except that its MBIST compare is one of 256 bits in place of two of
128, with one fail flop less. Beside the macro the logic has 23.72 um less the 2 um halo at the pin edge,
and less a second halo where a neighbour macro's back edge faces it:

- banks 0 and 3: 19.72 um, 365 sites of 0.054 um;
- banks 1 and 2, beside the centre block: 21.72 um, 402 sites;
- the standard, between its two halos: 19.53 um, 361 sites.

That is 311 rows of 0.27 um over the macro's 84 um, with the 8 um bands above and below as before, so
each bank has at least the standard's rows.

The pin edge is 84 um long and carries 1,750 M4 tracks at 0.048 um. The pins stand at 0.144 um, on every
third track, in four groups 2.98 um apart, so two free tracks lie between neighbours and 1,227 tracks of
the edge are free (70%). The standard's edges have a pin on every sixth track (0.288 um), 267 pins and
1,483 free tracks each. Every pin leaves on its own M4 track into the bank logic and turns on M3 or M5.
Across 23.72 um of logic there are 494 M5 tracks at 0.048 um. The block's M5 strap pairs (0.12 um
straps 0.072 um apart, every 2.16 um) take 8 of every 45, which leaves about 406. The standard's bank had
about 400 free M5 tracks for 534 pins from two edges, and the derivative has about as many for 523 pins
from one.

Refill path at 0.943 ns
~~~~~~~~~~~~~~~~~~~~~~~

The stages are the standard's, so the record is in the tile's refill register at most 6 cycles after its
request (Refill latency above), and the pipeline model covers the derivative (Monkfish-RING protocol
models, Wide-memory derivative). The Liberty view of ``fakeram7_256x256`` is that of ``fakeram_256x128``
but for its names, widths and area: clock to ``rd_out`` 218 ps at every slew and load up to 0.5 pF,
50 ps of setup and hold on every input, and a minimum period of 157 ps.

- Macro to read-data register. The read is 240 ps with the 10% derate of the typical-only view. With the
  30 ps of uncertainty, and the macro clocked at least 20.3 ps ahead of the flops (flat-3), about 690 ps
  are left for the ``rd_out`` wire and the register's setup. The register stands in the bank logic beside
  its pins, as in the standard, where each of the two macros fed 128 of its bits.
- Read-data register to the tiles. One register drives both tiles' refill pins, as in the standard. On
  Release 1.3's routed block these ports arrived at the tile pin up to 474 ps after the clock, against the
  350 ps budget, with +132.9 ps of block slack at 943 ps (grade-read-1). The derivative's farthest refill
  pin is at most 17 um farther than the standard's.
- Macro inputs. ``addr_in``, ``ce_in`` and ``we_in`` each load one macro pin (5 fF) in place of two, and
  ``wd_in`` takes the same 256 bits. Hold into the macros needed 527 buffers in the standard
  (release-8), and the derivative has 266 macro inputs a bank against 276.

Clock and grid
~~~~~~~~~~~~~~

Four macro clock pins replace eight, behind the same delay trunk and with the same lead of 35 ps at SS.
Each pin is 25 fF, so the macros load the tree with 100 fF in place of 200 fF. Each clock pin stands at
the north end of its macro's pin edge, within the span of the standard's two pins of that bank.

The SRAM grid puts pairs of M5 straps (0.12 um, 0.072 um apart) every 2.16 um over each macro, from
0.70 um in. Over 33.25 um that is 15 pairs, the last 2.0 um from the far long edge, against 8 pairs over
16.72 um, so 60 pairs in all against 64. They cross the macro's 110 VDD and 111 VSS rails on M4 (0.768 um
apart per rail). The SRAM grid is defined on the macro's cell, so the derivative's must name
``fakeram7_256x256``. Each bank's counted macro power halves, from 13.96 to 6.98 mW, and the block's
power falls by about 19%. The standard's worst drop lay on a spine row at a clock buffer, not over a
macro (power-1), so we expect the derivative's drop at or below the standard's.

Chains
~~~~~~

The tile chains are unchanged. The top loses 80 scan flops: in the MBIST sequencer 4 pass flags, 32 bits
of failing address, 4 fail flags and 36 snapshot bits, and one fail flag in each bank. The TAP's status
copy and shift register lose 72 bits, which use the asynchronous-reset flop and are outside the chains.
The top's 6,640 scan flops become 6,560, so every top segment holds exactly 205 flops, and a chain holds
1,595 or 1,596 scan cells (205 and 1,390 or 1,391), 0.06% apart. The 34 lockup latches stay.

Memory BIST
~~~~~~~~~~~

The session is the standard's, March C- with 2,560 operations on all four macros at once. Only the
status scan is shorter, 5 + 38 = 43 TCK cycles against 79. The check polls from the start, and a TCK
cycle is 21.2 ring cycles. The session and the status copy end about 2,700 ring cycles after the start
(ports held for 2,577 cycles, and a few TCK cycles for the copy).

==========================================================  ==========  ===============
step, counted from Update-DR of the start                   TCK         ring cycles
==========================================================  ==========  ===============
instruction ``MBIST_STATUS``                                10          212
scans 1 to 3, captured at 13, 56 and 99 TCK, busy           3 x 43      2,736
scan 4, captured at 142 TCK (3,012 cycles), done            43          912
sum                                                         182         3,860
==========================================================  ==========  ===============

The third scan captures at 2,100 cycles, well before the session ends, and the fourth at 3,012, well
after. The count is therefore 3,860 ring cycles, against 5,239 for the standard by the same measure
(three scans of 79, checks-2), and about 5,210 from power-up. Both lie far under the 20,000 allowed.
Saving 36 TCK cycles on one scan would give about 4,480, but the check makes four shorter scans in place
of three longer ones.

Power estimate
~~~~~~~~~~~~~~

The two Liberty views give the same power. Each clock edge costs 1.345 pJ (in the view's units of pF and
V) at both slews, two edges a cycle, so 2 x 1.345 pJ / 0.943 ns = 2.853 mW, and the leakage is
128.9 uW. That is 2.981 mW a macro, which is what release-4's eight macros drew at the workload (23.852
mW, power-2). The inputs cost 0.013 pJ an edge, but the banks hardly work in the saturated window, and the
eight macros' inputs drew under 0.01 mW together. The derivative's ``wd_in`` carries the same bits, and
its address and control reach one macro in place of two, so its inputs draw no more. With the 4 mW that
the limits count, each macro removed takes 6.981 mW, and four take 27.93 mW.

=========================  =============================  =============================
group                      standard (release-8)           derivative (estimate)
=========================  =============================  =============================
tiles                      8 x 9.591 = 76.73 mW           76.73 mW
SRAMs, Liberty power       8 x 2.981 = 23.85 mW           4 x 2.981 = 11.92 mW
SRAMs, 4 mW each           32.00 mW                       16.00 mW
the spine's own cells      11.18 mW, the remainder        11.18 mW and the new wiring
total                      143.76 mW                      115.83 mW and the new wiring
=========================  =============================  =============================

The goal of 116.5 mW leaves 0.67 mW for the new bank wiring, 6% of the spine's own 11.18 mW. The wiring
that grows carries record bits that change only on a spill or a refill, and the 80 flops removed are
MBIST and status registers that stand still in the workload. Note that the spine's own cells drew
12.27 mW in Release 1.2's layout (power-2) and 11.18 mW in 1.4's (the remainder above), a change of
1.09 mW between two layouts of the same RTL. The goal therefore also holds the new layout to the standard's spine power, and
a miss is read from the power breakdown by group.
