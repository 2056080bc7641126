Monkfish-RING integration notes
===============================

``monkfish_ring`` is delivered as one hard block of 281.88 x 297.54 um. It holds eight copies of the ring
stop ``ring_tile``, eight ``fakeram_256x128`` macros on a spine between the two tile rows, and the TAP,
register block and MBIST sequencer in the middle of the spine. The chip sees four interfaces: eight
AXI4-Stream engine pairs on the north and south edges, AHB-Lite on the west edge, the TAP, and the scan
ports. The ports and registers are specified in the Monkfish-RING interface, and the derivations are in
the Monkfish-RING plan.

These notes describe Release 1.4, which lays both levels out anew for a 1.2 GHz grade on the function
and abstracts of Release 1.3 and serves the standard grade with the same layout (see Release 1.4 and its
speed grades below). It reads 1.3's revision codes, and each level's LEF equals 1.3's, so a chip built
on 1.3 needs new GDS, netlist and timing views and nothing else. Figures below that name an earlier run
are those of an earlier layout. Release 1.5 adds a derivative on wider SRAM macros,
``monkfish_ring_wide``, for the same slot (see Release 1.5 below).

Hand-off views
--------------

``make handoff`` writes one folder of views for each level into the build folder,
``handoff/ring_tile``, ``handoff/monkfish_ring`` and ``handoff/monkfish_ring_wide``, each with a
README.txt that lists its files and names their release and, for a block, its SRAM macro:

- the GDS and the LEF abstract;
- Liberty at SS, TT and FF, each written in a session with that corner alone, from the functional
  constraints without driving cells;
- the final netlist, the SPEF of each corner (the kit has one set of extraction rules, so the three are
  equal) and the SDC of each mode, written by the timer so that it stands alone;
- the chain definitions, and for the block the MBIST results of a clean session and of a session with a
  stuck cell.

Every view of both levels is Release 1.3's, written from its final databases. The chain definitions
change, since the tile's chains are now stitched along its clock tree, and so do the netlists,
parasitics, GDS and MBIST results.

A fresh session reads every view back against the netlist (handoff-1, handoff-2). The block's SS model
agrees with its routed timing to within 1 ps on the engine, AHB and TAP ports. Its delay arcs carry no
derates: a parent that applies none of its own reads the outputs 21 to 61 ps early (handoff-2). The model
also drops the one-period bound from ``fab_rst_n`` to ``ahb_hreadyout``, which the parent must set.

Both of 1.3's abstracts equal 1.2's in outline, in every pin and supply pin, and in every obstruction
(handoff-3), so a chip floorplan built on 1.2 takes 1.3 unchanged. The SS model differs from 1.2's
throughout, since both levels were laid out anew. The AHB read data did not come back to 1.1's timing:
``ahb_hrdata[1]`` keeps 1.2's clock-to-output of 1,343 ps, and the other bits moved by -113 to +282 ps
against 1.2, all inside the 1.25 ns budget. The engine setup arcs fell by 54 ps on average. The chip must
re-time the block with 1.3's model.

Outline and pins
----------------

The die and the core are the same rectangle, 281.880 x 297.540 um (5,220 sites by 1,102 rows). The
outermost row on the north and south edges is taken out, so no cell stands on the die's edge rails.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
     - ports
   * - north
     - M3, M5
     - 2,065
     - engines 0 to 3 (516 each), ``ring_clk``
   * - south
     - M3, M5
     - 2,064
     - engines 7 to 4 (516 each)
   * - west
     - M4, M6
     - 129
     - AHB-Lite (86), ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tck``, ``trst_n``,
       ``fab_clk``, ``ring_rst_n``, ``fab_rst_n``, ``scan_en``, ``test_mode``, and ``scan_in`` and
       ``scan_out`` of chains 0 to 7 and 24 to 31
   * - east
     - M4, M6
     - 32
     - ``scan_in`` and ``scan_out`` of chains 8 to 23

Each engine port lies on the block edge straight across from the tile pin that it feeds, on that pin's
layer, 4.36 um from the upper tiles and 4.16 um from the lower ones. A port buffer
(``BUFx2_ASAP7_75t_R``) stands in the band between. An engine's 516 pins cover its tile's width less
2 um at each end, bits in order and alternating between M3 and M5: ``eng<e>_in_tdata``, ``in_tvalid``,
``in_tready``, ``out_tdata``, ``out_tvalid`` and ``out_tready``. In the upper row they run from west to
east. The lower row is turned by 180 degrees, so there they run from east to west.

``ring_clk`` enters on the north edge on M5 at x = 140.94 um, in the channel between columns 1 and 2.
The west and east pins are placed by the pin placer at a pitch of at least two tracks between
y = 102.77 um and 194.57 um, the spine's height less 4 um at each end. Their final positions are in the
block's DEF.

Halo and keep-outs
~~~~~~~~~~~~~~~~~~

Inside the block, each tile and macro has a halo of 2 um, and the block's M5 and M6 straps stop 2 um
short of each tile. The channels between the tiles and the two turn channels carry soft placement
blockages, which keep the spine logic out and still take the repeaters, clock buffers and hold buffers
that the later stages add.

The block's signals use M2 to M7, and M8 and M9 carry its power mesh. The abstract blocks M1 to M9 over
the whole outline, with the supply pins on M9. The supply straps run to the
outline, M6 and M8 to the west and east edges and M7 and M9 to the north and south edges. Chip wiring
on those layers must therefore keep the layer's spacing from the outline. The block's DRC ran on the
block alone (signoff-top-5), not against any neighbour.

Placement inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - orientation
   * - upper row, column c, stop c
     - 12 + 66.97 c
     - 208.67
     - R0
   * - lower row, column c, stop 7 - c
     - 12 + 66.97 c
     - 4.16
     - R180
   * - bank b, west macro (``u_bank<b>.u_sram_lo``)
     - 12 + 56.97 b for banks 0 and 1, 155.94 + 56.97 (b - 2) for banks 2 and 3
     - 106.67
     - MY
   * - bank b, east macro (``u_bank<b>.u_sram_hi``)
     - west macro + 40.25
     - 106.67
     - R0
   * - TAP, register block, MBIST sequencer
     - 125.94 to 155.94
     - spine
     -

These are the nominal origins. The placer then moves each tile by less than a track pitch onto the
block's tracks. The spine runs from y = 98.67 to 198.67 um, the channels between tiles and beside the
spine are 10 um wide, and the turn channels outside the end columns are 12 um wide. The ring runs east
along the upper row, down the east turn channel from stop 3 to stop 4, west along the lower row and up
the west turn channel from stop 7 to stop 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - feeds
   * - ``ring_clk``
     - north edge, M5, x = 140.94 um
     - 943 ps (1.06 GHz)
     - a trunk to the spine centre, then a tree along the spine to each tile's clock pin, the top's
       registers and the macros
   * - ``fab_clk``
     - west edge, at spine height
     - 2.5 ns (400 MHz)
     - the register block in the spine centre
   * - ``tck``
     - west edge, at spine height
     - 20 ns (50 MHz)
     - the TAP

The tree is balanced at the flops, not at the tile pins. The top's registers and the macros' clock
pins sit behind a delay trunk that brings them to the tile flops' arrival. The macros' clock pins are
aimed 35 ps ahead of the mean flop at SS, because a macro needs 50 ps of hold on every input and its read
data is taken a cycle later.

Flat timing through both levels gave these figures (flat-3):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - block pin to the latest flop or macro clock pin
     - 595 ps
     - 391.3 ps
     - 239.5 ps
   * - block pin, mean arrival over the flops of the block and its tiles
     -
     - 336.5 ps
     - 208.3 ps
   * - tile clock pin to the tile's flops
     - 350 ps
     - 199.7 to 202.6 ps
     - 116.4 to 119.0 ps
   * - skew over every ``ring_clk`` sink, macro clock pins included
     - 100 ps
     - 62.8 ps
     - 39.9 ps
   * - skew between any two flops of the block
     - 100 ps
     - 42.2 ps
     - 28.7 ps
   * - skew inside a tile
     - 80 ps
     - 13.8 ps
     - 13.3 ps
   * - macro clock pins ahead of the mean flop
     - aim 35 ps
     - 20.3 to 33.7 ps
     - 17.6 to 23.5 ps

Each sink is taken at the midpoint of its early and late arrival. The skew over every sink counts the
macros' clock pins, and the skew between flops leaves them out. The lockup latches are left out of both.
Sign-off measured a skew of 22 ps at the block's port registers (signoff-top-5).

The engines are built to the same latency as the block. The port budgets below count from the mean clock
arrival at the block's registers, so an engine's tree must bring ``ring_clk`` to its port registers at
that arrival, measured from the block's ``ring_clk`` pin.

Clocks by mode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``ring_clk``
     - ``fab_clk``
     - ``tck``
     - relation
   * - func
     - 943 ps (833 ps in the 1.2 GHz grade)
     - 2.5 ns
     - 20 ns
     - all three asynchronous
   * - shift
     - 10 ns
     - 10 ns
     - 20 ns
     - ``ring_clk`` and ``fab_clk`` one synchronous pair, ``tck`` asynchronous with the TAP held in reset
   * - capture
     - 943 ps (833 ps)
     - 2.5 ns
     - 20 ns
     - as func
   * - mbist
     - 943 ps (833 ps)
     - 2.5 ns
     - 20 ns
     - as func

No clock groups are used. Between asynchronous clocks each crossing is bounded by one ``ring_clk``
period of the grade (``set_max_delay 943`` or ``833 -ignore_clock_latency``) and has no hold check, so that qualified data
settles before its synchronized toggle. In shift the tester must drive ``ring_clk`` and ``fab_clk`` from
one source with the same edges at the pins. The block delays its ``fab_clk`` root to match the
``ring_clk`` flops, and the paths between the two are timed with hold in that mode.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included. Delays count from the mean clock
arrival at the block's registers, and all minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max
     - output, max
     - load
     - modes
   * - engines
     - ``eng<e>_*``
     - ``ring_clk``
     - 380 ps
     - 380 ps
     - 5 fF
     - all
   * - AHB-Lite
     - ``ahb_*``
     - ``fab_clk``
     - 1,250 ps
     - 1,250 ps
     - 10 fF
     - all
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tck``
     - 9,000 ps (45%)
     - 9,000 ps (45%)
     - 10 fF
     - all
   * - scan in shift
     - ``scan_in``, ``scan_en``, ``scan_out``
     - ``ring_clk`` at 10 ns
     - 4,500 ps (45%)
     - 4,500 ps (45%)
     - 10 fF
     - shift
   * - scan at speed
     - ``scan_in``, ``scan_out``
     - ``ring_clk``
     - 424 ps (45%)
     - 424 ps (45%)
     - 10 fF
     - func, capture, mbist
   * - resets in shift
     - ``ring_rst_n``, ``fab_rst_n``
     - ``ring_clk`` at 10 ns
     - 4,500 ps
     -
     -
     - shift

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tck`` and are sampled on the next rising
edge, so their 9,000 ps count from the rising edge. In func and mbist the reset pins are bounded by one
``ring_clk`` period from the pin and have no hold check, and the path from ``fab_rst_n`` to
``ahb_hreadyout`` has one ``fab_clk`` period, because the slave drops it without a clock. In capture the
reset pins are constant, and in shift ``trst_n`` is held at 0.

The spill and refill ports, the configuration and status ports and the ring links are internal. They run
between the tiles and the spine and have no pin on the block. Their budgets are derived in Timing
constraints (Tile ports).

Resets
------

All three resets are active low and assert without a clock. ``ring_rst_n`` and ``fab_rst_n`` are
released through synchronizers in their domains, and each reset is also synchronized into the other
domains. In ``test_mode`` the synchronizers are bypassed to the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``ring_rst_n``
     - 32 ``ring_clk`` cycles
     - ``eng<e>_in_tready`` and ``eng<e>_out_tvalid`` fall as soon as the pin falls, and all records in
       the ring, the stops and the queues is discarded. The ring's copy of the configuration returns to
       its reset values, and AHB accesses to ring registers end with ERROR. Fabric registers keep their
       values. A running MBIST session ends. The whole ring leaves reset on one ``ring_clk`` cycle, and
       the register block then sends its configuration again.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - The AHB slave and the configuration registers return to their reset values. ``ahb_hreadyout`` is
       0 in reset and at the four ``fab_clk`` edges after the release. Traffic goes on, and the ring keeps
       its copy of the configuration until the register block sends the reset values.
   * - ``trst_n``
     - 10 ns
     - The TAP goes to Test-Logic-Reset with IDCODE selected, also with ``tck`` stopped. A running MBIST
       session goes on, and its result can be read afterwards.

The interface sets no order between the three. ``ring_clk`` and ``fab_clk`` must run during the minimum
length of their resets, because the logic behind the synchronizers resets at a clock edge. At power-up
all three should be asserted before the first clock edge, as the testbench does, so that the engine ports
are idle from the start. After a release the engine ports accept a transfer in the first cycle in which
``tready`` is 1, and the AHB slave answers an access presented in the first ``fab_clk`` cycle once the
two wait states have passed.

A chip that leaves the TAP unconnected should hold ``trst_n`` at 0, so that the TAP stays in
Test-Logic-Reset.

Power
-----

The supply bumps lie on a 50 um pitch for each rail, with the VSS grid moved by half a pitch in x and y.
The VDD grid passes through the block's centre (140.94, 148.77 um). The sign-off IR analysis feeds the
grid only from the bumps whose centre lies inside the outline, so the chip's bump array must keep this
pitch and offset over the block.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps in the outline
     - x (um)
     - y (um)
     - feed points
   * - VDD
     - 25 (5 x 5)
     - 40.94 to 240.94
     - 48.77 to 248.77
     - 100
   * - VSS
     - 36 (6 x 6)
     - 15.94 to 265.94
     - 23.77 to 273.77
     - 144

Each rail's M9 straps lie 1 um west of its bump centres and its M8 straps 1 um south of them, so a bump
centre falls on the east edge of an M9 strap and the north edge of an M8 strap of its rail. A pad of
16 um therefore covers one whole M9 strap of its rail, and the analysis feeds that strap at four points
4 um apart along the pad. The next M9 strap of the rail only meets the pad's edge and is not counted as
a feed. The feed points are written from the power grid's database into
signoff/monkfish_ring_bumps.toml, which is generated (flow/top_bumps.tcl). The corners of the block are
about 64 um from the nearest VDD bump.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one rail (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - one row
   * - M5
     - straps everywhere but over the tiles
     - 0.12
     - 2.16
   * - M6
     - straps everywhere but over the tiles
     - 0.288
     - 4.32
   * - M7
     - straps over the whole block, to the north and south edges, with a via on each tile M6 strap that
       they cross
     - 0.544
     - 5.0
   * - M8
     - mesh, to the west and east edges
     - 2.0
     - 10.0
   * - M9
     - mesh and the block's supply pins, to the north and south edges
     - 2.0
     - 10.0

Each tile takes its supply on its M6 straps. The macros' rails run along M4, and the
block's M5 straps cross them and join the spine's M6.

The specification allows a static drop of 3% per rail at 1.25 times the saturated-ring power, which is
2.4% at that power. We share it between the tile and the block, because their drops add:

.. list-table::
   :header-rows: 1

   * - part of the path
     - share at saturated power
     - measured on the workload
     - run
   * - inside a tile, from its M6 straps
     - 0.6%
     - 0.330%
     - signoff-5
   * - bumps to the tile pins
     - 1.8%
     - 1.187%
     - drop-2
   * - both levels
     - 2.4%
     - 1.52%
     -
   * - both levels at 1.25 times that power
     - 3.0%
     - 1.90%, scaled
     -

The two shares take the whole 3%, and the analysis counts from the bumps. The drop in the package and
above the bumps is therefore the chip's budget and is not part of these figures. In scan shift, with
every register toggling in each cycle, the block reached 0.357% on VDD and the tile 0.068% on VSS, and
the two levels together 0.411% on VDD (drop-2).

.. list-table::
   :header-rows: 1

   * - power
     - figure
     - run
   * - block on the saturated workload
     - 149.1 mW
     - signoff-top-5
   * - tile on the saturated workload
     - 10.24 mW
     - signoff-4
   * - block in scan shift
     - 65.2 mW
     - checks-2
   * - tile in scan shift
     - 3.15 mW
     - checks-2

The block's figure counts each tile at the power of its sign-off run and each macro at 4 mW. The
workload is the testbench run ``workload``, neighbour traffic with all engines ready, and power and drop
are taken over its saturated window of 4,000 cycles, without the warm-up and the drain (power-1).

Test
----

The block has 32 scan chains, balanced mux-D scan with a slow shift and an at-speed capture, and a TAP
that runs March C- memory BIST on all eight macros. There is no compression and no logic BIST.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``scan_in[31:0]``
     - in
     - input of chain k
   * - ``scan_out[31:0]``
     - out
     - output of chain k
   * - ``scan_en``
     - in
     - 1 in shift. It selects the scan input of the scan flops and enables the clock gates.
   * - ``test_mode``
     - in
     - 1 in shift and capture. It bypasses the reset synchronizers to the pins.

Chain k starts with a segment of 207 or 208 of the top's flops, passes a lockup latch and then runs
through chain k mod 4 of tile k / 4 (rounded down). The chains hold 1,597 to 1,599 scan cells, 0.13%
apart, with 34 lockup latches: 32 at the tile entries and 2 where chains 22 and 23 change from
``ring_clk`` to ``fab_clk`` (checks-2). A top segment that holds ``fab_clk`` flops puts them last, so
every ``scan_in`` pin feeds a ``ring_clk`` flop. The lockup latches are ``DLLx1_ASAP7_75t_R``, open
while their clock is low.

Left out of the chains are the TAP's ``tck`` registers, the reset synchronizers with the ring reset's
distribution stages, the macros and the spare flops. The first two use the kit's asynchronous-reset flop, which has no
scan version, and the macros are tested by MBIST. Pattern generation must treat the macros' read data as
unknown or model the macros.

Chain definitions
~~~~~~~~~~~~~~~~~

``make chains`` traces each chain in each level's final database and writes
``ring_tile_chains.txt`` and ``monkfish_ring_chains.txt``. A file is written only when every chain of
its level passes. Each file names its level and its number of chains, and then gives each chain as a
header line followed by its elements in shift order:

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - chain header
     - ``chain <k> scan_in <port> scan_out <port> length <scan cells> lockup <latches> inversions <count>
       clocks <clocks in shift order>``
   * - scan cell
     - ``<position> <instance> <clock> <edge> <inverted>``, with position 0 next to ``scan_in``
   * - lockup latch
     - ``lockup <instance> <clock> open <phase>``
   * - tile segment (block file only)
     - ``<first>-<last> <tile instance> ring_tile chain <j>, <cells> cells, inversions after <count>``

The scan flop ``SDFHx1_ASAP7_75t_R`` has only an inverted output, so each flop inverts the data that
it shifts, and inverting buffers on the path count as well. ``inversions`` is the count from
``scan_in`` to ``scan_out``. The last field of a scan cell is ``yes`` when the value captured in that
cell arrives at ``scan_out`` inverted. A tile's cells are listed in the tile's file, and an odd
``inversions after`` count flips their last field. The start of chain 0 in the block's file reads:

::

    chain 0 scan_in scan_in[0] scan_out scan_out[0] length 1597 lockup 1 inversions 1599 clocks ring_clk
    0 u_bank0.g_stop\[1\].g_entry\[0\].entry_q\[33\]$_DFF_P_ ring_clk rise yes
    1 u_bank0.g_stop\[1\].g_entry\[0\].entry_q\[40\]$_DFF_P_ ring_clk rise no
    ...
    lockup scan_lockup_0 ring_clk open low
    207-1596 u_tile0 ring_tile chain 0, 1390 cells, inversions after 0

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1, changed in step with the shift clock
     - 0
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 943 ps
   * - ``fab_clk``
     - 10 ns, with the edges of ``ring_clk``
     - 2.5 ns, asynchronous
   * - ``tck``
     - 20 ns
     - 20 ns
   * - ``trst_n``
     - 0
     - 1
   * - ``ring_rst_n``, ``fab_rst_n``
     - driven in step with the shift clock
     - 1

``scan_en`` rises and falls while the clocks run slow, since capture holds it at 0. Capture runs
through the functional inputs of the scan flops with the functional clocks at speed. Its constraints are
those of func, so a capture path between ``ring_clk`` and ``fab_clk`` is bounded only as an asynchronous
crossing. Pattern generation must therefore not rely on an at-speed capture across those two clocks.
Holding ``trst_n`` at 0 through shift keeps the TAP, which is not scanned, and its crossings in reset.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Capture-IR loads 0b0001, and
Test-Logic-Reset selects IDCODE. ``tap_tdo_en`` is 1 in Shift-IR and Shift-DR only.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x24D5_2001 (0x14D5_2001 in Releases 1.0 and 1.1)
   * - ``MBIST_CTRL``
     - 0b1000
     - 1 bit. Update-DR with 1 starts a session, with 0 it does nothing.
   * - ``MBIST_STATUS``
     - 0b1001
     - 74 bits, captured in Capture-DR, bit 0 shifted out first
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

The manufacturer field of IDCODE reads 0x000 and is to be set at integration. It is a constant in the
TAP's RTL, so setting it is an RTL change.

``MBIST_STATUS`` holds busy in bit 0, done in bit 1, the pass flag of macro m in bit 2 + m and the first
failing address of macro m in bits 10 + 8 m to 17 + 8 m, 0 for a macro that passes. Macro 2b is
``u_bank<b>.u_sram_lo.u_macro``, with record bits 127:0 of bank b, and macro 2b + 1 is
``u_bank<b>.u_sram_hi.u_macro``, with bits 255:128.

Memory BIST
~~~~~~~~~~~

The session runs in mbist with ``test_mode`` and ``scan_en`` at 0 and the functional clocks running. The
netlist check (``make check-mbist-netlist``) applies this sequence:

#. Release ``ring_rst_n``, ``fab_rst_n`` and ``trst_n``. A start during a ring reset is ignored.
#. From Run-Test/Idle, scan the instruction ``MBIST_CTRL``. Capture-IR shifts out 0b0001.
#. Scan one data bit of 1. The session starts at Update-DR. It holds the tiles and bank controllers in
   reset, so ``eng<e>_in_tready`` stays 0 and all queued records are discarded. A record on offer at
   ``eng<e>_out`` stays offered until the engine takes it, during the session or after it, and is counted
   in ``DELIVERED``.
#. Scan the instruction ``MBIST_STATUS``.
#. Scan the 74 status bits until busy is 0 and done is 1.
#. Read the pass flags. Every macro passes when bits 9:2 are all 1.

A status scan takes 79 ``tck`` cycles, about 1,676 ring cycles at 50 MHz, so the third scan is normally
the first to find the session done. On the final netlist the sequence took 5,239 ring cycles from the
Update-DR that starts the session to the end of the scan that found it done, with every macro passing
(checks-2). The specification allows 20,000. The simulation writes a results file with the TAP
scans, the cycle count and each macro's pass flag and first failing address, which the hand-off
carries with a second session that has a stuck cell in macro 5. A second start during a session is ignored, a ring reset
ends the session with busy and done at 0, and ``trst_n`` leaves it running.

Spare cells
-----------

Both levels hold spare cells for metal-only fixes. They sit in clusters beside the control registers,
the registers of each level other than its data lanes, and are named
``spare_<column>_<row>_<kind>_<n>``, with the square of the cluster's grid, the kind below and a count.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - a cluster
     - tile
     - block, own
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 44
     - 90
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 22
     - 45
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - 44 each
     - 90 each
   * - ``and2``, ``or2``, ``ao21``, ``ao22``, ``xor2``
     - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``AO22x1``, ``XOR2x1`` (RVT)
     - 1 each
     - 22 each
     - 45 each
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 44
     - 90
   * - ``resetflop``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1 (block)
     - none
     - 45
   * - ``low``, ``high``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 22 each
     - 45 each

A tile has 352 spare cells in 22 clusters and the block's own logic 765 in 45, 1.56% and 1.90% of the
standard-cell area after placement. The grid squares are 12 um in the tile and 20 um in the block, and
every control register has a spare of each kind within 14 um (tile) or 26 um (block), Manhattan. The
measured worst cases are 11.3 um and 23.6 um.

Every spare input is tied to its cluster's ``TIELOx1`` (net ``spare_<column>_<row>_low``), the reset
and set pins of ``DFFASRHQNx1`` to its ``TIEHIx1``, and the outputs are open. A spare flop's clock pin
is on the ungated clock of its neighbours, as a sink of the tile's tree or on the nearest leaf of the
block's tree, so a fix needs no clock wiring. SE is tied low, and the spares are on no scan chain. The
spare gates and tie cells are dont_touch in the database.

A fix moves the pins that it uses from the tie net to its own nets and routes only those nets, so that
every cell stays where it is and only the routing layers change.

Estimates and what was not run
------------------------------

These figures rest on estimates:

- The SRAM macro has a typical timing view only. Paths through it are estimates, and the constraints
  derate the macro by 10% instead of the 5% of the cells.
- Each macro counts as 4 mW in the power and IR figures, the value of the sign-off power settings.
- The block's power and drop count each tile at the power of its sign-off run.

These were not run or not checked:

- No timing of the engine side of the block's ports.
- No test pattern generation and no fault coverage. The chains are checked by the scan shift simulation
  on the final netlists (checks-2), which shifts a pattern through every chain.
- No dynamic IR drop. The drop figures are static.
- DRC ran on 174 of the die's 870 windows in each of three draws (signoff-top-5, draws-1). The kit has no LVS deck, so the GDS's metal
  and vias were traced to the cells' pins and no device was extracted.
- The antenna check had nothing to judge at the block (signoff-top-5).
- The netlist simulations are zero-delay, in four states from X (checks-2).

Metal-only ECO
--------------

Both levels carry clusters of spare cells with tied inputs, placed by the spares stage after placement.
A fix after the freeze is made as a metal-only ECO on the frozen final database. The frozen RTL and
scripts stay as they are, so make rebuilds that database, and the ECO is a script that runs on it. An
ECO changes wires and the connections of spares only. No cell is added, removed, moved or resized, and
the fill stays where it is.

An ECO named NAME consists of these files:

- ``eco/NAME.tcl`` describes the change. ``eco_net_of INSTANCE PIN`` gives the net on a pin of the
  frozen design, ``eco_net NAME`` a net of the frozen design by name, and ``eco_loads NET`` the input pins
  on a net. ``eco_gate KIND PIN NET ...`` asks for a gate of one spare kind (``inv``, ``buf``, ``nand2``,
  ``nor2``, ``and2``, ``or2``, ``ao21``, ``ao22``, ``xor2``, ``flop``, and at the block ``resetflop``)
  with its pins on the nets given. ``eco_connect INSTANCE PIN NET`` moves a pin of the frozen design to
  another net. A net that the design lacks is created, and a spare input that the description leaves
  out stays on its tie net.
- ``eco/NAME/*.patch``, for a fix that changes the RTL or the tests, made with ``diff -u`` from the
  repository's root. make copies ``rtl/`` and ``tb/`` into the ECO's build folder, applies the patches
  there with ``patch -p1`` and synthesizes the copy with the frozen synthesis script and settings. That
  netlist is then the reference for equivalence, and the patched RTL the reference of the RTL check.
  Without a patch the frozen synthesized netlist is the reference. No tool derives the gates from the
  patch, so the description is written by hand from the difference between the two synthesized
  netlists, and the equivalence checks show whether it matches. ``make eco-bench-tile`` or
  ``eco-bench-block`` runs the testbench on the patched copy.

``ECO_TILE`` and ``ECO_BLOCK`` name the ECO of each level. The block's is the revision of Release 1.2
(``block_revision_id``), and the tile's the inverter-pair trial of 1.1.

The ECO runs in four steps, each with its own output in ``build/eco/ring_tile`` or
``build/eco/monkfish_ring``:

#. ``flow/eco_metal.tcl`` reads the frozen ``final.odb`` and maps the gates in the order given. A spare
   is free while none of its outputs is connected. Each gate takes the free spare of its kind that lies
   nearest to the pins that the change moves onto its nets and to the gates mapped before it on those
   nets, and a gate with neither is placed by the frozen pins of its nets. The step then takes the spare
   pins off their tie nets, connects them and the moved pins, destroys the wires of every net whose
   pins changed (tie nets included), and writes ``eco_patched.def`` with the list of changed nets. It
   times the moved pins first, setup at SS and hold at FF in mode func.
#. ``flow/eco_route.tcl`` reads the patched DEF in a scratch session, makes every other net special
   with its wires as special shapes, and routes the changed nets alone on the level's ECO layers. The
   router then sees the other nets' wires as obstructions and cannot move them, which a fixed wire type
   does not achieve. It writes ``eco_routed.def`` and fails on any routing violation.
#. ``flow/eco_splice.py`` copies the changed nets' wiring from the scratch DEF into the patched DEF and
   writes ``final.def``. It fails when the DEF differs from the frozen one outside its nets, when any net
   outside the change differs, or when the change touches a layer above the level's ECO layer. Its list
   of every net whose wiring changed, with the layers touched, is ``eco_wiring.txt``.
#. ``flow/eco_final.tcl`` reads ``final.def`` as the ECO's ``final.odb``, and times the moved pins and
   the new gates again on the extracted wires. make adds the netlist and the GDS.

A net that keeps some of its pins is routed anew, so its old wires go. Where such a net reaches a layer
that must stay as it is, the fix must take the signal somewhere else, which is why the revision below
acts one gate ahead of the registers.

Each level has its own sign-off configuration for ECOs, ``signoff/ring_tile_eco.toml`` and
``signoff/monkfish_ring_eco.toml``. They include the release's limits files, with the block's bump and
logic files, and repeat the release configurations' modes, ports and settings, which must be changed
together with them. Their files point into the ECO's build folder, and the block's names the patched
copy's design file, which make writes. The ``[frozen]`` table compares the ECO's DEF with the frozen DEF.
It keeps the base layers, the placement, the pins and their order, the outline, the ports and the clock
tree, and its ``layers`` entry names the layers that must stay as they are. The block's ``[[goal]]``
entries hold cells added, removed, resized and moved at 0.

=============  =========================================  ==========================================
level          a fix may change                           must stay as it is
=============  =========================================  ==========================================
ring_tile      M1 to M6, V1 to V5 (signals on M2 to M6)   V6 to V9, M7 to M9, Pad
monkfish_ring  M1 to M4, V1 to V3                         V4 to V9, M5 to M9, Pad
=============  =========================================  ==========================================

M1 changes wherever a rerouted net reaches a cell pin through V1.

The ``[frozen]`` table compares DEFs, so it sees neither the cells' own layout nor the tile's layout
that the block's GDS takes in. ``make gds-base-compare`` therefore compares the block's GDS files, the
frozen ``build/monkfish_ring/final.gds`` (``GDS_COMPARE_OLD``) with the ECO's
``build/eco/monkfish_ring/final.gds`` (``GDS_COMPARE_NEW``). It reads both files as they are and builds
neither, so the ECO is built first. ``scripts/compare_gds_base.py`` takes the XOR of every layer that
either file holds, in KLayout's deep mode, which keeps the hierarchy, with four layers at a time in
separate processes (``GDS_COMPARE_JOBS``). The layers are named from the kit's KLayout layer properties,
and from its LEF/DEF layer map for the few that the properties lack.

- The base layers are the drawing layers of the layer properties other than M1 to M9, V1 to V9 and the
  text layer. In the block these are well, fin, gate, gate cut, active, N and P select, LIG, LISD, V0,
  SDT, LVT and the cell boundary. A difference on any of them fails the comparison, with one line per
  layer that gives the polygons, their area and the box around them. So does a base layer that only one
  file has.
- The cell boundary is judged with the base layers because every cell draws it, so a moved cell shows
  there too.
- The metal and via layers, all pin and label datatypes, the die area and two layers that the DEF reader
  adds with no number in the kit's maps (31/0 for placement blockages and 32/0 for regions) are listed
  with their differences and are not judged. A note names each metal or via layer outside
  ``GDS_COMPARE_REVISED_LAYERS`` (by default M1 to M4 and V1 to V3) that differs.
- Labels are compared by position alone, and their strings are not compared.
- A missing or unreadable file, a file with more than one top cell or a top cell other than
  ``monkfish_ring``, different database units and any error during the comparison fail it.

The polygon counts are those of deep mode, which counts each piece of a difference in each cell context,
so they can exceed a flat XOR's. The area and the layers named are the figures to go by.

``make gds-base-compare-bad`` writes two copies of the frozen GDS with the same script, a plain one and
one with the lowest, leftmost logic cell of the top cell moved by one site (0.054 um) in x. The plain
copy must pass, and the moved one must fail on base layers that differ and on nothing else
(gds-compare-1).

===========================  ==========================================================================
make target                  what it does
===========================  ==========================================================================
``eco-trial-tile``           the tile's ECO from its frozen database: database, DEF, netlist, GDS
``eco-trial-block``          the same for the block, with the routed tile's views and GDS
``eco-trial``                both of the above
``signoff-eco-tile``         ``signoff run signoff/ring_tile_eco.toml --only
                             frozen,equiv,routing,drc,lvs,slack``, into ``build/signoff_eco/ring_tile``
``signoff-eco-block``        the same for the block, into ``build/signoff_eco/monkfish_ring``
``eco-trial-bad``            a change that asks for a spare kind that the tile lacks, which the stage
                             must refuse
``eco-splice-bad``           the block's splice with M3 as the top layer, and with one other net moved
                             in the patched DEF, both of which the splice must refuse
``gds-base-compare``         the layers under M1 of the block's ECO GDS against those of the frozen
                             block's GDS, which must be equal
``gds-base-compare-bad``     a copy of the frozen GDS with one cell moved, which the comparison must
                             refuse on its base layers
===========================  ==========================================================================

None of these targets writes into a frozen level's folder. ``make signoff`` builds the block's ECO and
signs it off whole with ``signoff/monkfish_ring_eco.toml``. The block's last flow stage,
``flow/top_eco.tcl``, is a timing repair on its routed database inside the frozen flow, and not an ECO
of this kind.

Release 1.2
-----------

Release 1.2 is a metal-only revision of 1.1's block that reads its own revision codes. Its base layers
and those of the tile are exactly 1.1's, and only M1 to M4 and V1 to V3 of the block change.
In the block's GDS, ``make gds-base-compare`` found all 13 base layers equal to 1.1's, and differences
on M2 to M4 and V1 to V3 alone (gds-compare-1).

==================  =====================  =====================
register            Releases 1.0 and 1.1   Release 1.2
==================  =====================  =====================
``ID`` (0x000)      0x4D4B_5201            0x4D4B_5202
TAP ``IDCODE``      0x14D5_2001            0x24D5_2001
==================  =====================  =====================

The chip's software tells the revisions apart by reading ``ID`` over AHB, and the tester by reading
IDCODE, which Test-Logic-Reset selects, so that 32 cycles of Shift-DR after a TAP reset give it. Both
codes change only in their low byte (``ID``) or version field (IDCODE). Nothing else at the ports or
registers differs, and the chains, the MBIST session and its cycle count are those of 1.1.

The change is ``eco/block_revision_id/rtl.patch`` (the two constants), with the bench's expected values
in ``eco/block_revision_id/tb.patch``. The gate-level fix ``eco/block_revision_id.tcl`` uses eight spares
in three clusters and no other cell:

- ``ID`` bits 0 and 1. The ID read's select and its complement (``nor2`` and ``or2`` of two existing
  decode nets) clear bit 0 (``and2``) and set bit 1 (``or2``) after the bits' output inverters.
- IDCODE bits 28 and 29. The capture of IDCODE (``nor2`` of the Capture-DR and instruction decodes, with
  ``instruction_q[3]``) forces bit 28 low through the B input of its OAI21 (``ao21``), and bit 29 high
  through the inverter in front of it (``nand2`` and ``and2``).

The nets into the IDCODE registers and into the ID bits' output inverters reach M5 and M6. So the fix
takes the ID bits after those inverters and acts on IDCODE one gate ahead of its registers, on nets that
stay on M4 and below.

The manufacturer field of IDCODE is still 0x000. It is a constant in the locked RTL, so setting it is a
further ECO of this kind.

Release 1.3
-----------

Release 1.3 lays both levels out anew on the function and abstracts of 1.2. It reads 1.2's revision
codes and changes nothing at the ports or registers. The tile's chains are stitched along its clock
tree, so its chain definitions are new, and the block's tree aims each tile clock pin so that the tile's
flops are clocked 3 ps after the block's own mean flop at SS and FF. On the final wires the tiles lie
+2.0 to +9.6 ps after the block's flops at SS and +1.3 to +4.1 ps at FF (block-trim-1). The port
budgets still count from the block's register nearest the mean arrival, so an engine must be built to
that arrival as before. The plan gives the clock and scan structure, and design review rows E1 to E8 the
faults found in it.

Release 1.4 and its speed grades
--------------------------------

Release 1.4 adds a 1.2 GHz grade of the same block. Both grades share one layout, one GDS, LEF, netlist,
SPEF and set of timing models, the function and revision codes of 1.3, and each LEF equals 1.3's. They
differ in the ring clock alone: 943 ps in the standard grade and 833 ps in the 1.2 GHz grade, in func,
capture and mbist. ``fab_clk``, ``tck``, the shift clocks and the block's port budgets are the same in
both, so the engines' 380 ps and the AHB's 1.25 ns stand at either speed. The scan ports outside shift
keep 45% of the grade's ring period (424 or 375 ps), and the crossings and reset pins are bounded by one
ring period of the grade. The hand-off holds each mode's SDC for both grades, the 1.2 GHz grade's named
``monkfish_ring_1200_MODE.sdc``.

The layout was built against the 1.2 GHz grade's constraints and signed off in both. The chip picks the
grade by the ring clock that it gives the block, and nothing inside the block changes with it.

SLVT cells appear only where a setup path needed them. Synthesis and repair use RVT and LVT, and a
threshold stage gives the SLVT twin to cells on late paths after placement, the tree, global routing
and routing. The share of SLVT cells and the leakage of each threshold are in the README.

Release 1.5: the wide-memory derivative
---------------------------------------

``monkfish_ring_wide`` is a second block for the same slot. Each bank holds whole records in one
``fakeram7_256x256`` (instance ``u_bank<b>.u_sram.u_macro``) in place of the standard's two
``fakeram_256x128``, so the spine has four macros in place of eight. It is built from the same RTL and
checkout as ``monkfish_ring``, which stays as Release 1.4 has it, and is offered at 1.06 GHz only.

The chip sees the same:

- outline (281.88 x 297.54 um), pins with their names, layers and positions, supply pins and bump array;
- ports, port budgets, clocks and modes at the standard grade, resets and their minimum lengths;
- function, queue capacity, refill bound, register map but for ``ID``, and the TAP's instructions;
- the tiles, which are Release 1.4's, and 32 scan chains with their lockup latches at the same ports.

The chip sees these differ:

.. list-table::
   :header-rows: 1

   * - item
     - ``monkfish_ring``
     - ``monkfish_ring_wide``
   * - ``ID`` and IDCODE
     - 0x4D4B_5202, 0x24D5_2001
     - 0x4D4B_5701, 0x14D5_7001
   * - ``MBIST_STATUS``
     - 74 bits, 8 pass flags
     - 38 bits, 4 pass flags (Monkfish-RING interface, Wide-memory derivative)
   * - pass test of the MBIST session
     - bits 9:2 all 1
     - bits 5:2 all 1
   * - power on the saturated workload
     - 143.76 mW (release-8)
     - 115.71 mW, goal 116.5 mW (wide-hold-1, development build)
   * - chains
     - 1,597 to 1,599 scan cells (checks-2)
     - 1,595 or 1,596 scan cells, 34 lockup latches, in the chain definitions of its own hand-off
   * - timing models
     - Release 1.4's
     - its own, from its own layout

The software tells the blocks apart by ``ID``, and the tester by IDCODE. For the MBIST sequence above, a
status scan is 38 bits (43 ``tck`` cycles), and the plan derives 3,860 ring cycles from the Update-DR of
the start to the end of the scan that finds the session done. The hand-off's stuck-cell session names
one of macros 0 to 3.

Every timing arc of the derivative, in particular the AHB clock-to-output and the engine setup arcs,
comes from its own layout, so the chip must re-time the block with the derivative's models. On the
derivative's first layout, its SS model against the standard's gave engine clock-to-output arcs from
-43.7 to +226.3 ps (the large ones on ``eng*_out_tvalid``), engine hold +1.4 to +26.6 ps, engine setup
-23.6 to +0.5 ps and AHB clock-to-output -267 to +206 ps (``make handoff-wide-lib-compare``). The
release's hand-off will give the figures of its own layout.

The derivative's figures come from its development build and are not yet those of a release run
(wide-so-1, wide-hold-1). Its hold buffers take 4.5% of its own cell area against the 3.0% target.
