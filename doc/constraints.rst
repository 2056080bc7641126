Timing constraints
==================

The constraints stand in ``constraints/``, one file for each level and mode, with the drivers and the
port budgets in files that the mode files source. Times are in ps and loads in fF, the units of the ASAP7
Liberty files. Every clock has 30 ps of setup and 8 ps of hold uncertainty, and cells and nets carry a
derate of 5% early and late (10% on the SRAM macros, whose view is typical only). Inputs are driven by
``BUFx4_ASAP7_75t_R``, clocks included, and outputs carry 5 fF, or 10 fF on the AHB, TAP and scan ports.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``). The top's tree
balances at the flops, and the top's registers sit behind a delay trunk that brings them to the same
arrival, so a tile port and the top register at its other end count from the same edge.

Speed grades
------------

One layout per level serves two grades, which differ in the ring clock alone: 943 ps (1.06 GHz, the
standard grade) and 833 ps (1.2 GHz) in ``func``, ``capture`` and ``mbist``. Each mode file sets
``ring_grade_period`` to 943 unless it is already set, and the 1.2 GHz grade's files
(``<level>_1200_<mode>.sdc``) set it to 833 and source the standard file. The block's port budgets
are the same in both grades, apart from the scan ports' 45% of the ring period and the bounds of one
ring period below. The tile's budgets are split again at 833 ps (tile ports). The layout is built
against the 1.2 GHz files and signed off in both grades, each with its own configuration.

In the flow, a stage reads its modes' files after the wires are extracted, and then once more when
every scene has its wires, so that every mode counts its ports from the register that ``func``
chooses. Read earlier, the test modes chose their reference from scenes without wires.

The flow's timer and sign-off's still choose the reference register differently. In the router the
helper takes each register's mean of the early and late arrival of the rising edge, over every corner
loaded. In sign-off, which times one corner a run, it takes the midpoint between each register's
earliest and latest arrival of either clock edge. On 1.4's block, sign-off's register at FF lay 2.2 ps
earlier than the one that a session of the router with FF alone chose, and a scan input's hold read
2.9 ps less in sign-off. The block's ECO stage therefore pads hold to 16 ps, which covers the goal of
12.1 ps and that difference with 1 ps to spare (block-hold-1).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - clocks (ps)
     - held
   * - ``func``
     - block, tile
     - ``ring_clk`` 943 (833 in the 1.2 GHz grade), ``fab_clk`` 2500, ``tck`` 20000
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - block, tile
     - ``ring_clk`` and ``fab_clk`` 10000 as one synchronous pair, ``tck`` 20000
     - ``test_mode`` 1, ``scan_en`` free
   * - ``capture``
     - block, tile
     - as ``func``
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - block
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0

The sequencer reaches the macros through the bank controllers' own paths, whose select is a register, so
``mbist`` times the same paths as ``func``. It stands as a mode of its own so that the MBIST session is
signed off by name.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max
     - output delay, min and max
   * - ``eng<e>_*``
     - ``ring_clk``
     - 0 and 380
     - 0 and 380
   * - ``ahb_*``
     - ``fab_clk``
     - 0 and 1250
     - 0 and 1250
   * - ``tap_*``
     - ``tck``
     - 0 and 9000 (45%)
     - 0 and 9000 (45%)
   * - ``scan_in``, ``scan_en`` in ``shift``
     - ``ring_clk``
     - 0 and 4500 (45%)
     -
   * - ``scan_out`` in ``shift``
     - ``ring_clk``
     -
     - 0 and 4500 (45%)

TDO and its enable leave on the falling edge of ``tck`` and are sampled on the next rising edge, so their
9000 ps count from the rising edge. Outside ``shift`` the scan ports keep 45% of the ring period (424
ps, or 375 ps at 833), and in ``shift`` the engine and AHB ports keep their functional budgets. The locked limits name
neither case, so the sign-off configuration adds them.

The reset pins are asynchronous in ``func`` and ``mbist`` and bounded there by one ring period. In
``capture`` the tester holds them released, so they are constant. In ``shift`` it holds ``trst_n``
asserted, which keeps the TAP (not scanned) in Test-Logic-Reset, and drives the other two in step with
the shift clock, with 45% of its period.

In ``func`` and ``mbist`` each reset pin is bounded by ``set_max_delay -ignore_clock_latency`` to one
ring period (943 or 833 ps) with ``set_false_path -hold``, one period of the fastest clock that it
reaches. The crossings between
``fab_clk`` and ``ring_clk`` (configuration and status handshakes) and between ``tck`` and ``ring_clk``
(MBIST start and results) are bounded the same way in both directions, so that qualified data settles
before its synchronized toggle. In ``shift`` the fabric pair is synchronous and has no exception. No
clock groups are used.

Tile ports
----------

Each tile budget splits one path between the tile and the top. For an input, the delay is what the top
and the driving tile use before the pin. For an output, it is what the top and the receiving register
need after the pin. The tile keeps the rest of the period less the 30 ps of uncertainty.

Engine
~~~~~~

The engine is adjacent to the block's north and south edges, and its ports keep 380 ps at the block pin.
Between the block pin and the tile pin the top adds its port buffer and a short wire, for which we allow
40 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - block budget
     - top wire and buffer
     - tile delay, max
     - tile keeps
   * - ``eng_in_tdata``, ``eng_in_tvalid``
     - 380
     - 40
     - 420
     - 493 from pin to register
   * - ``eng_out_tready``
     - 380
     - 40
     - 420
     - 493 to the egress pop and the output register's load
   * - ``eng_in_tready``, ``eng_out_tdata``, ``eng_out_tvalid``
     - 380
     - 40
     - 420
     - 493 from clock to pin

``eng_out_tready`` is the one data input that is not registered in the tile. It drives the egress pop and
the load of all 257 output-register bits in the same cycle, so its 493 ps must cover a buffer tree to
those enables as well as the pop logic. The outputs' minimum delay is 0, as at the block. The inputs' is
-30 ps: the block times its engine ports from one of its own registers, whose branch of the tree is
derated apart from the tile's, and on the routed block a tile whose clock pin came late missed hold at
FF by 11.4 ps with a minimum of 0 (top-route-2). The tile keeps that margin inside.

Ring links
~~~~~~~~~~

A slot leaves the link-out register of stop s and enters the link-in register of stop s+1. The period
less uncertainty, 913 ps, is shared between the driving tile's clock-to-pin time A, the top's wire W and
the receiving tile's pin-to-register time B. Neighbours in a row face each other across a 10 um channel,
but the two end turns (stop 3 to 4 and stop 7 to 0) run down the 12 um channel outside the end column,
past the spine. A bit that leaves at height h on the tile's east edge arrives at height h from the top of
the rotated tile below, so a turn wire is about 120 + 2h um long, up to about 290 um. With repeaters on
M5 and M7 it takes about 150 ps. The tile is one layout for all eight stops, so it takes the turn's
figure.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - driving tile, clock to east pin (A)
     - 353
   * - top wire, end turn with repeaters (W)
     - 167
   * - receiving tile, west pin to register with setup (B)
     - 393
   * - uncertainty
     - 30
   * - period
     - 943

The tile's constraints follow: ``ring_in_*`` arrive at A + W = 520 ps, and ``ring_out_*`` must leave
W + B = 560 ps before the edge. The top places a repeater within 25 um of each ``ring_out`` pin, so the
tile's output sees the 5 fF of the port load. For hold, the driving tile guarantees a clock-to-pin time
of at least 10 ps, so ``ring_in_*`` have a minimum input delay of 10 and ``ring_out_*`` a minimum output
delay of -10. With 20 ps, as until Release 1.3, the link-out flops of the 1.2 GHz tile, which sit on a
short branch of its tree, kept 6.9 ps of hold at FF on their pins, and their 160 ps of setup room left
no space for pads. The receiving tile pads its pin-to-register paths, which have setup to spare.

At 833 ps
~~~~~~~~~

At 833 ps the budgets are split again from the top's delays measured on the routed block of Release
1.3 at SS in ``func`` (its worst 200 paths of each interface, with the tile's own views). The engine's
block budget of 380 ps is the specification's and stays, so the tile's engine ports lose the whole
110 ps. The end turn of the ring took 485 ps on 1.3's block, which had 79 ps to spare there and was
never repaired for speed, so the split assumes 400 ps for it, to be met by the block's repair.

.. list-table::
   :header-rows: 1

   * - ports
     - top's delay on 1.3 (ps)
     - tile delay at 943
     - tile delay at 833
     - tile keeps at 833
   * - ``ring_in_*``
     - driving tile and wire, A + W
     - 10 and 520
     - 10 and 590
     - 213 from pin to register (B)
   * - ``ring_out_*``
     - wire 250 to 485, W + B
     - -10 and 560
     - -10 and 613
     - 190 from clock to pin (A)
   * - ``eng_in_tdata``, ``eng_in_tvalid``, ``eng_out_tready``
     - port to tile pin 24 to 70, median 30
     - -30 and 420
     - -30 and 430
     - 373
   * - ``eng_in_tready``, ``eng_out_tdata``, ``eng_out_tvalid``
     - tile pin to port 42 to 78, median 68
     - 0 and 420
     - 0 and 420
     - 383
   * - ``spill_credit``, ``refill_valid``, ``refill_data``
     - up to 474, through the SRAM read
     - 20 and 350
     - 20 and 400
     - 403
   * - ``spill_valid``, ``spill_data``, ``refill_req``
     - up to 472 after the pin
     - -20 and 563
     - -20 and 500
     - 303
   * - ``cfg_*``, ``stop_id``
     - up to 669
     - 20 and 450
     - 20 and 500
     - 303
   * - ``stat_*``
     - up to 371 after the pin
     - -20 and 563
     - -20 and 455
     - 348
   * - ``ring_rst``, ``ring_rst_early``, ``eng_rst_early``
     - up to 186
     - 20 and 350
     - 20 and 240
     - 563
   * - ``scan_in`` in ``func`` and ``capture``
     - the falling edge, then 200
     - 472 and 672
     - 417 and 617
     - 186

The engine inputs keep 30 ps for the top's port buffer and wire and 20 ps for the clock. The block
times them from one of its own registers, behind a gated branch of about 390 ps at SS that shares only
its first 73 ps with the tile's clock pin, and the 5% derates on the rest cost that much. With 410 ps,
a tile that met its budget by 10 ps still missed by 7 ps on ``eng_in_tvalid`` in the block.

Each budget at 833 leaves the tile no more room than the one at 943 does, so a tile that meets 833 ps
meets the standard grade's budgets too. ``ring_rst_early`` reaches ``eng_in_tready``, and
``eng_rst_early`` reaches ``eng_out_tvalid``, through three gates, so that path has 833 less 30, 240 and 420, or 143 ps in the tile,
as at 943 (943 less 30, 350 and 420). The reset budget of 240 ps covers the 186 ps that the top took.
Where the top took more than its share on 1.3 (the SRAM read into ``refill_data``, the configuration
and the slowest engine inputs), the block repairs those paths at 833 ps, since it is timed with the
tile's own views and not with these budgets.

Spine ports
~~~~~~~~~~~

The spill, refill, configuration and status ports meet registers of the top on the spine: the bank's
staging FIFO and read-data register, the register block's ring-domain copy of the configuration, the
counters, and the last stage of the ring reset. The spine is about 100 um high, and a bank's logic lies
between its two macros under the tile's column, so a tile pin is at most about 100 um from the register
at its other end. We give the top 350 ps from its register's clock to the tile pin (450 ps for the
configuration, which comes from the spine centre), and keep the tile's own clock-to-pin time at 350 ps
on outputs, as on the ring links.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - tile delay, min and max
     - tile keeps
   * - ``spill_credit``, ``refill_valid``, ``refill_data``
     - in
     - 20 and 350
     - 563 from pin to register
   * - ``ring_rst``, ``ring_rst_early``, ``eng_rst_early``
     - in
     - 20 and 350
     - 563, for the reset's buffer tree to every register
   * - ``cfg_age_limit``, ``cfg_class2_fill``, ``stop_id``
     - in
     - 20 and 450
     - 463
   * - ``spill_valid``, ``spill_data``, ``refill_req``, ``stat_*``
     - out
     - -20 and 563
     - 350 from clock to pin

``stop_id`` is tied at the top, and timing it as a ring input costs nothing, so it needs no exception.

Scan
~~~~

In ``shift`` a tile's chain starts at a lockup latch of the top, which opens on the falling edge of
``ring_clk``, and ends at the block's ``scan_out`` pin. ``scan_en`` comes from the block pin through the
top's buffer tree. We allow the top 300 ps for its tree, the latch and the wire.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - tile delay, min and max
   * - ``scan_en``
     - ``shift``
     - 0 and 4800 (4500 at the block, 300 in the top)
   * - ``scan_in``
     - ``shift``
     - 5000 and 5200 (the falling edge, then 200 for the latch and the wire)
   * - ``scan_out``
     - ``shift``
     - 0 and 4800 (4500 at the block, 300 in the top)
   * - ``scan_in``
     - ``func``, ``capture``
     - 472 and 672 (the falling edge at 943 ps, then 200)
   * - ``scan_out``
     - ``func``, ``capture``
     - 0 and 0, read in the next shift only

Timing views
------------

``ring_tile_drivers.sdc`` holds the only ``set_driving_cell`` of the tile, and the mode files source it.
The tile's timing views are written from ``ring_tile_views.sdc``, the functional mode without it, because
a driving cell on the clock port would be counted into every arc of a view.
