Verification
============

We verify the block at its ports with one self-checking testbench of ``monkfish_ring`` (instance
``dut``), written from the Monkfish-RING interface and the Monkfish-RING plan without reference to the
RTL. It drives the eight engines as AXI4-Stream masters and slaves, the register block as the only master
of its AHB-Lite bus, and the TAP. A record-level reference model, ``ring_model_pkg``, keeps every record
that an engine has handed over and judges every record that an engine takes. One run is selected by
``+test=NAME``, and each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Testbench
---------

The clocks run at the specified periods: ``ring_clk`` 0.943 ns (or ``+period_ns``), ``fab_clk`` 2.5 ns
and ``tck`` 20 ns, with start offsets that keep the three asynchronous. Every clock starts low, and
``tck`` can be stopped at either level. ``test_mode`` and ``scan_en`` are 0 from time 0.

Every run starts with a power-on reset. ``ring_rst_n``, ``fab_rst_n`` and ``trst_n`` are 1 at time 0
and fall together at 0.1 ns, before the first clock edge, so that the asynchronous assertion sees an
edge from any start state in both simulators. They are held for about 50 ns, above the minimum lengths
of 32 ``ring_clk`` cycles, 4 ``fab_clk`` cycles and 10 ns. Later resets fall at random phases of their
clocks. The ring and fabric logic resets synchronously at its first clock edge in reset, so the
design's own assertions are switched off at time 0 (``$assertoff``) and on again just after the first
``ring_clk`` and ``fab_clk`` edges (1.15 ns). Nothing before the reset has acted is judged.

- Each engine offers records from its own settings (offer rate, destination list, a budget, one record at
  a time, or a script from a case file) and holds ``tvalid`` and ``tdata`` until the transfer. The header
  bits that the stop overwrites (valid, source, reserve) are random at ingress.
- Each engine's ``eng_out_tready`` follows a ready percentage and stall windows. The bench checks the
  AXI4-Stream rule on the egress: once ``tvalid`` is high, ``tvalid`` and ``tdata`` hold until the
  transfer, through memory tests too. Only ``ring_rst_n`` may drop an offer.
- The AHB master issues single transfers and back-to-back ones, changes its inputs on the falling edge
  of ``fab_clk``, and checks the two-cycle ERROR response and the wait states.
- While a read waits, the master drives IDLE with another valid word address, the read's address XOR
  0x014 (``SPILLED`` of stop 1 while ``DELIVERED`` of stop 0 waits), so that a slave which takes an
  address outside a transfer returns another counter. A waiting NONSEQ keeps its address, so in a
  back-to-back sequence only the last read does this. The cycle that ends the read carries the idle
  values that the master drives otherwise.
- The TAP master changes TMS and TDI on the falling edge of ``tck``. A copy of the TAP state machine in
  the bench checks that ``tap_tdo_en`` is high exactly in Shift-IR and Shift-DR.
- In every run, once the first reset is over, no control output (``eng_in_tready``,
  ``eng_out_tvalid``, ``ahb_hreadyout``, ``ahb_hresp``, ``tap_tdo_en``) may be unknown. In the
  four-state simulator this is the X check after reset.

The clock gate cell is simulated with the kit's own sequential cell models, which both simulators take
as they are. The SRAM macros use the project's behavioural model. The block does not override the
tile's ``SLOT_DEPTH``, so the design runs at its default of 7, and the bench takes the same figure.

Scoreboard rules
----------------

Every payload bit of a record is random, since the payload carries no structure that the ring may rely
on, so a stuck or swapped data bit anywhere shows. Bits 31:0 also name the record in the model, and are
drawn again until they name no record of the run before. The model applies these rules to every
transfer.

- A delivered record must have been accepted, and must not have been delivered before.
- It must reach the engine named in its ``dest`` field, with ``source`` set to the accepting stop, bits
  255 and 248 at 0, and every other bit as the engine gave it.
- Every accepted record must be delivered by the end of the run, unless a ring reset or a memory test
  discarded it.
- Records from one source to one destination must arrive in order where a go-round is impossible. A
  record goes round again only when its stop can neither deliver nor spill it, which needs a stalled
  egress, so runs and phases with every engine always ready check strict order. With stalls the model
  checks exactly-once delivery only.
- A reset or memory test discards what is in flight. Records accepted before the ring goes down may be
  delivered until it is down, and none of them may appear after it runs again.
- Within a measurement window, the records that entered and left in the window may cross each link at
  most once per cycle, and no engine may give or take more than one record per cycle.
- The capacity bound of a traffic pattern is computed from its destination shares as the scale at which
  the most loaded link, egress or ingress reaches one record per cycle, per source stop.
- The wait of a record to enter the ring is its latency less 3 cycles per hop and the idle pipeline
  (measured once per run over one hop). It is judged only for records whose engine took them at once.
  Where every engine is always ready (``workload``, the patterns of ``random_tready`` and
  ``starve_ring``), every wait must be within the specified waiting bound,
  ``AGE_LIMIT`` + (``SLOT_DEPTH`` + 4) x 24 x 8 cycles (2,144 at ``AGE_LIMIT`` 32 and 2,120 at 8).
  The bench uses the largest ``AGE_LIMIT`` written in the run, because records accepted before a
  change may still be waiting, so the bound stays at 2,144 in ``starve_ring``.
- A lone record, with nothing ahead of it in its stop, must leave within ``AGE_LIMIT`` + 24 x 8
  cycles, the one turn per record of the bound's derivation in the protocol models note. The bound is
  armed only once the engine has stopped offering and every record that it offered before, the one
  left on its port included, has been delivered, and each lone record is offered only after the one
  before it was delivered. An engine that still has records outstanding 4,000 cycles after it stopped
  offering fails the run.
- Every run prints its largest wait as ``FIGURE wait_max``.
- Where only the next stop is addressed and every engine is ready, every slot that reaches a stop is
  free, so each record leaves at the first decision at which it may. Its latency must then equal the
  idle latency of one hop exactly (``workload``, first window), or that plus ``AGE_LIMIT`` where every
  stop is at class 2 (``starve_ring``, aging phase). The bench reads the aging rule as follows: in the
  cycle after ingress a record is the head of an empty queue and meets its first decision at age 0, and
  it ages by one in that cycle and in each one after, so it is aged ``AGE_LIMIT`` cycles later. To
  other destinations a record at class 2 may take longer, but never less.
- ``STOP_STATE`` is checked against the class table. The class field follows the fill one cycle late,
  so the class of the fill read or of a fill next to it is accepted, and class 3 whenever ``draining``
  is read. A stop with no record of its own waiting must not read ``starving``, a stop whose engine has
  been stalled from an empty queue must not read ``draining``, and no stop reads ``draining`` at fill 0.

The ring state seen at the ports is tracked through resets and memory tests. The ring reset asserts
without a clock edge, so the ports must be idle (every ``eng_in_tready`` and ``eng_out_tvalid`` at 0)
10 ps after ``ring_rst_n`` falls, also at power-up, and at every ``ring_clk`` edge while the pin is
low. All eight ``eng_in_tready`` must rise on one cycle. A memory test must hold ``eng_in_tready`` at 0
for at least the 2,560 cycles of March C-, and ``eng_out_tvalid`` too, but for a record that was on offer
when the session's hold reached the tiles. From the first cycle of the hold each engine may take only that
record and the one that its transfer loads, at most two in all. The rule is judged where all eight
``eng_in_tready`` fell together from all ready, which holds in ``mbist_offer`` and the sessions after it
but not always in the busy session of ``mbist_traffic``. ``blocked_engine`` also drives stop 0 to a fill
of 128 with its own engine and its upstream neighbour, and checks that the fill stays at 128 while
arrivals go round.

The AHB slave must hold ``ahb_hreadyout`` at 0 at every ``fab_clk`` edge while ``fab_rst_n`` is low,
power-up included, and at the four edges after its release, two for its reset synchronizer and two in
which the fabric half of the crossings leaves the reset. In ``reset`` the bench puts a read on the pins
in the last cycle of a fabric reset and holds it until the slave takes it, which must be at the fifth
edge after the release. This is done three times, in traffic and with the ring running. ``ID`` is then
answered with no further wait state. A fabric reset alone does not reset the ring domain, so a read of
``DELIVERED`` 3 must end OKAY within 16 ``fab_clk`` cycles of the edge that takes it, with a count
between the scoreboard's count at that edge less 2 and the records taken by the acknowledge's deadline
(Data held across clock crossings). A read of ``STATUS`` must end OKAY with no wait state and
``RING_RESET`` at 0. Traffic must go on through these two resets, so at least one record must be
delivered between the start of the fabric reset that holds the ``DELIVERED`` read and the end of the
``STATUS`` read. The count is taken over all eight engines, because a single stop can receive nothing
in so short a window.

Refill rates follow from the specification. A refill is in flight from its request until it enters
the egress buffer, at most 2 are in flight, and with the read wait w a refill is in flight for 6 + w
cycles. A stop alone (w = 0) therefore refills 2 records in 6 cycles, 3.0 cycles per record. Beside
the other stop of its bank (w at most 2) it takes at most 4.0 cycles per record, and never fewer than
3.0. Measured rates are held to these figures within 5%.

Data held across clock crossings
--------------------------------

Four crossings carry data by a toggle handshake: the configuration payload and the counter read address
from the register block into the ring domain, the counter read data back into the register block, and the
MBIST status snapshot into the TAP. The sender loads the data with its request or acknowledge toggle, or a
cycle before it, and holds it until the receiver, once its synchronizer has passed the toggle, has
loaded it. The crossings' timing bounds rest on that hold. Data that changes inside the window can be
taken half old and half new in silicon, while a simulation without delays always takes whole values, so
such a fault seldom shows at the ports. The bench checks the hold in two ways.

- Hold monitors (``tb/crossing_hold.sv``) are bound into the receiving modules: ``ring_registers`` for
  the payload and the address, ``register_block`` for the read data and ``tap_controller`` for the
  snapshot. Each sees the sender's toggle ahead of the synchronizer, the data and the receiver's own
  load. A window opens when the toggle changes and closes at the receiver's clock edge that loads the
  data. A change of the data inside it fails the run with ``$error``. A change in the same time step as
  the toggle belongs to the send, and a reset that clears the toggle, or the receiver's reset, closes the
  window without a load. At the end of a run each monitor prints a ``HOLD`` line with its windows, loads
  and violations.
- At the ports, a read of ``DELIVERED`` s during traffic may count no record that engine s took after
  the acknowledge's deadline. The register block ends a ring read at the ``fab_clk`` edge at which the
  returning acknowledge leaves its two-flop synchronizer, so the acknowledge was sent by the rising edge
  two before the one at which ``ahb_hreadyout`` rises, and the count that it returns was loaded before
  then. The bench keeps the times of the last three rising edges of ``fab_clk`` and of the last 64
  transfers at each egress, and finds the edge at which ``ahb_hreadyout`` rose from its value at the next
  falling edge. A count may lag the port, so the lower bound stays the scoreboard's count at the read's
  start less 2.

The second check reads only ports, but it sees a late load only while the counter moves. ``registers``
therefore reads ``DELIVERED`` of every stop twice while every stop sends to the next at full rate, so that
each stop delivers in every cycle. The count that block mutant 5 of seed 11 loads until the fabric takes
it then exceeds the bound by 2 or 3 records in every read that sets the request toggle, while the design
stays 5 records under it (draws-3).

The two checks do not run in the same places.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - check
     - runs in
     - does not run in, and why
   * - hold monitors
     - ``make bench-verilator`` and ``make bench-sim``, on the RTL
     - Sign-off's bench, coverage, gate-level and mutation runs, and so CI. Sign-off's design check refuses
       a bench that reaches inside the design, and it counted each bind as such a place
       (``bench/inside``), so the design files do not list ``tb/crossing_hold.sv``. The block's netlists
       would not take the monitors either. Gate simulation compiles the block's flat netlist ahead of
       the RTL modules, so ``register_block`` and the others are never instantiated and a bind to them
       does nothing, and the block's mutation check simulates a flat netlist of the mutated design with
       unnamed nets. Only the tile's runs keep the top in RTL.
   * - ``DELIVERED`` deadline
     - every run of ``registers``: the RTL in both make targets and in sign-off's bench, both netlists of
       either level in gate simulation, and every mutant of either level's mutation check
     - nowhere left out, since it reads only ports

``make bench-verilator`` and ``make bench-sim`` compile the monitors with the bench and pass a run only
if it prints all four ``HOLD`` lines with no violation, because a bind that finds no module is dropped
without an error.

Bench allowances
----------------

The specification gives no figure for these, so the bench chooses them.

.. list-table::
   :header-rows: 1

   * - allowance
     - value
     - reason
   * - ``ring_rst_n`` high to ``eng_in_tready``
     - 10 ring cycles
     - the synchronizer's release and the same stages
   * - Update-DR of ``MBIST_CTRL`` to idle ports
     - 72 ring cycles
     - half a TCK cycle to Update-DR, up to a TCK cycle to act, the synchronizer and reset stages
   * - ports held by one memory test
     - at most 2,654 ring cycles
     - the plan's session of 2,572 cycles, the 72-cycle start allowance above and the 10-cycle release
       allowance
   * - neighbour streams during a stall of engine 5
     - at least 97% of a record per cycle
     - one record going round for good takes 1/24 of every link
   * - measured refill rate against its figure
     - 5%
     - the first and last records of the window fall at any point of the refill rhythm

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 16 26

   * - run
     - what it checks
     - covers
     - pass criterion
   * - ``workload``
     - Traffic from stop s to s + 1, every engine ready (the plan's ``neighbour``), 500 cycles of warm-up
       and a 4,000-cycle window. Then engine 4 stalls for 10 cycles (``short_stall``) and a second
       window follows.
     - R10, C1
     - ``FIGURE throughput_pct`` at least 99 in both windows, strict order, every wait in bound, every
       latency before the stall equal to the idle latency of one hop
   * - ``random_tready``
     - Six phases of random traffic (every stop, own stop included) with a random ready percentage on
       every egress (0, 15, 50, 90 or 100), then the plan's patterns ``uniform``, ``uniform_self``,
       ``all_to_one`` and ``hot_spot`` (p = 0.5 at stop 4) with every engine ready. Run twice, with
       seeds 1 and 2.
     - R2
     - exact scoreboard, AXI4-Stream hold rule, link capacity, pattern figures printed beside their
       bounds
   * - ``blocked_engine``
     - Engine 3 stalled for the whole run while stop 2 sends to 3, 4, 4, 4 in turn and the others send
       to their neighbours. Then engine 5 stalls for 2,000 cycles (``stall_one``).
     - R5, R9
     - stop 3 at class 3 with a fill of 102 to 128, stop 2's ingress stalled with 8 to 16 records for
       engine 3 outside the queue (``SLOT_DEPTH`` + 1 to ``SLOT_DEPTH`` + 9), records for 4 not held
       behind them, streams 6, 7 and 0 at 97% or more during the stall, stop 5 drained after it
   * - ``blocked_engine``, later phases
     - Every other engine stalled while the stop before it sends to it, first the even stops and then the
       odd ones (``class3_stops``). Then seven engines send to stalled engine 0 with ``CLASS2_FILL`` and
       ``AGE_LIMIT`` at 255 (``full_queue``). Then stop 0 is held at class 2 (``CLASS2_FILL`` 4, engine
       stalled) while the other stops send it bursts at ``AGE_LIMIT`` 200, 255, 231 and 240, stop 7 a
       burst of ``SLOT_DEPTH`` + 6 that fills its slot buffer and injection queue (``class2_hold``).
       Then stop 0 and stop 4 in turn are held at class 2 while every other stop sends it records
       alternating with records for a stop at class 0, at ``AGE_LIMIT`` 200.
     - R5, R7
     - every stalled stop at class 3 with a fill of 102 to 128, its fill and ``SPILLED`` unchanged over
       1,000 more cycles, ``STOP_STATE`` of every stalled, sending and draining stop against the class
       table, class 3 while draining, nothing lost at the highest fill, no spill at stop 0 before
       ``AGE_LIMIT`` cycles after a round's first ingress, and every record of the round spilled by
       2 x ``AGE_LIMIT`` + 300 cycles, also among records for other stops
   * - ``starve_ring``
     - Streams 7 to 1 and s to s + 1 (the R4 pattern) while stop 0 sends to 4, first 12 records one at
       a time, then continuously for 3,200 cycles, then 8 records one at a time at ``AGE_LIMIT`` 8.
       Before each lone phase, engine 0 stops and every record that it offered is delivered. Then
       engines 1 to 7 send to stop 0 while 0 sends to 1 (``reserve_fairness``), then neighbour traffic
       (``reserve_release``). Then, at ``AGE_LIMIT`` 8, stop 2 sends a burst of 26 records to stop 4
       past a record of stop 3 for stop 6, which starves and marks the burst, and stop 4 offers one
       record for stop 5 once the marked slots reach it (``marked_slots``). Then, after a ring reset
       for each stop x in turn at ``AGE_LIMIT`` 64, stop x - 2 streams to x + 1 and stop x offers three
       records for x + 2, so that a run of 24 reserved slots made by its own starving reaches it
       (``hold_off``).
     - R4, C2, C3
     - each lone record waits at most ``AGE_LIMIT`` + 192 cycles, stop 0 keeps sending, every stop
       sends under all-to-one, every wait within 2,144 cycles, neighbour traffic back at 99%, stop 4's
       record among the marked slots exactly ``AGE_LIMIT`` cycles above the idle latency, at every stop
       the first of the three records ``AGE_LIMIT`` + 24 cycles late in the first reserved slot and the
       next two 8 cycles apart
   * - ``starve_ring``, aging phase
     - ``CLASS2_FILL`` 0, so every stop is at class 2 even when empty. At ``AGE_LIMIT`` 0, 1, 2, 3, 9,
       40, 41, 127, 128, 129, 200, 223, 224, 225, 254 and 255 every stop sends a burst of 1 to
       ``SLOT_DEPTH`` + 7 records to the next stop, then at every limit from 127 up bursts to random
       stops. Last, after a ring reset for each stop x in turn at ``AGE_LIMIT`` 2, stop x + 3 is
       filled and released, so that it drains at class 3, and stop x offers it a record, which waits in
       the lowest slot-buffer entry. A burst of 24 from x - 3 to x + 1 and a record of x - 1 for x + 4
       leave a run of reserved slots, and a record of stop x for x + 2 meets its first decision inside
       it (``reserved_run``).
     - R4, aging rule
     - every record to the next stop exactly ``AGE_LIMIT`` cycles above the idle latency, every other
       record at least that, all delivered, strict order, the record for x + 2 exactly ``AGE_LIMIT``
       cycles above the idle latency
   * - ``bank_collision``
     - Stops 0 and 7 (bank 0) with 30% ready while the others send to them, so both spill and refill
       at once. Then both fill and are released in one cycle, then stop 7 fills and drains alone. Then
       engine 5 stalls until stop 5 spills, and after 100 quiet cycles, with both staging credits back,
       stop 4 sends it two records in consecutive cycles and a third 21 cycles later (``spill_pair``).
     - R1
     - exact scoreboard, 3.0 to 4.0 cycles per record for the pair and 3.0 for the lone stop,
       ``SPILLED`` equal to ``REFILLED`` and ``DELIVERED`` equal to the scoreboard's count, the three
       records of ``spill_pair`` spilled and delivered in their order
   * - ``reset``
     - Each reset alone in mid-traffic. ``ring_rst_n`` for 40 cycles with ring-domain accesses during
       it; ``fab_rst_n`` three times, each with a read whose address phase is on the pins from the last
       cycle of the reset until the slave takes it (``ID``, ``DELIVERED`` 3, ``STATUS``); ``trst_n``
       with IDCODE shifted from the first TCK edge after it. Then
       ``CLASS2_FILL`` 0 is written and a ring reset is given inside a fabric reset, with neighbour
       traffic before and after the ring reset.
     - R3
     - ports idle as the ring reset falls, a transfer in the first ready cycle, ERROR for ring
       registers and ``STATUS.RING_RESET`` during it, configuration resent (class seen at
       ``CLASS2_FILL`` 2), traffic unbroken by the fabric and TAP resets, ``hreadyout`` low during the
       fabric reset and four cycles after it, each held read taken after those four wait states,
       ``ID`` with no further wait state, ``DELIVERED`` 3 OKAY within 16 cycles with a count inside
       the bounds of a read in traffic, ``STATUS`` OKAY with ``RING_RESET`` 0,
       reset values afterwards, records to the next stop exactly ``AGE_LIMIT`` cycles above the idle
       latency at ``CLASS2_FILL`` 0 and at the idle latency after the ring reset inside the fabric reset
       (the ring's reset value 64), ``CLASS2_FILL`` 64 once the fabric reset ends
   * - ``reset_sweep``
     - The three resets at their minimum lengths (32 ring cycles, 4 fabric cycles, 10 ns) alone and
       together, from random traffic at random offsets. Then a ring reset swept over each ring cycle of
       a ``CLASS2_FILL`` write and of a ring-domain read (49 positions each), and a fabric reset swept
       over each fabric cycle of both (19 positions each).
     - R3
     - no hang, the first transfer after each reset, the written value kept by a ring reset and the
       reset value after a fabric reset, both in the register and in the ring's copy, no ERROR once the
       ring runs, ``CONFIG_BUSY`` clearing
   * - ``registers``
     - Reset values, read and write, writes to read-only registers, ERROR for byte, halfword and
       doubleword sizes, misaligned and unmapped addresses and ring registers during a ring reset,
       back-to-back transfers with a read in the data phase of a write, counters against the
       scoreboard, ``COUNT_ENABLE`` and ``COUNT_CLEAR``, ``STOP_STATE`` of a stalled stop, and a
       configuration value in the ring within 16 ``fab_clk`` cycles. ``DELIVERED`` is read 6 times
       during random traffic and 16 times with every stop sending to the next at full rate. Also 24
       back-to-back reads of the counters, each ring read with the next address phase held through its
       wait states, mixed with ERROR accesses and fabric reads, and 12 reads of ``STOP_STATE`` of an idle
       stop that other records pass. Last, every engine stalls so that each stop holds a steady fill of
       16, and nine values of ``CLASS2_FILL`` are written that put the class 2 threshold on either side
       of it.
     - interface, register block, crossings
     - every value as specified, fabric registers with no wait state, ring registers within 16,
       each ``DELIVERED`` read in traffic within the acknowledge's deadline, each back-to-back counter
       read equal to the scoreboard's count, the idle stop at 0, the class of every stop against each
       ``CLASS2_FILL`` value
   * - ``trst``
     - Six random TAP walks, each followed by a 10 ns TRST pulse with TCK stopped at a random level and
       IDCODE from the first TCK edge. Then register lengths (IDCODE 32, MBIST_STATUS 74, MBIST_CTRL 1),
       Capture-IR 0001, BYPASS for five other codes, and Test-Logic-Reset by TMS. Then a memory test
       with bit 93 of address 167 held at 0 by the SRAM model in the four upper macros
       (``u_sram_hi``, macros 1, 3, 5 and 7).
     - R8, R6
     - IDCODE 0x14D52001 every time, every length and capture as specified, ``tap_tdo_en`` only in
       the shift states, no session from an update with 0, ``MBIST_STATUS`` with busy 0, done 1, the
       pass flags of the upper macros at 0 and of the lower at 1, 167 as the first failing address of
       each upper macro, ports held at most 2,654 cycles
   * - ``mbist_traffic``
     - A memory test started through the TAP in mid-traffic, with bit 17 of address 88 held at 1 in
       the four lower macros (``u_sram_lo``, macros 0, 2, 4 and 6), a second start during it, the
       status read through the TAP. Then new traffic, a ring reset during a session, and a start
       during a ring reset. Every engine is ready, so no record is spilled into a stuck cell. Last, every
       engine holds ``tready`` low while stops 1 to 6 each have a record on offer, and a session starts;
       the odd stops take theirs in the session and the even ones after it (``mbist_offer``, also a run
       of its own).
     - R6
     - ports idle for the whole session and held at most 2,654 cycles, the pass flags of the lower
       macros at 0 and of the upper at 1, 88 as the first failing address of each lower macro, done and
       not busy after it, ``FIGURE mbist_cycles`` under 20,000, nothing from before delivered after it,
       busy and done 0 after a reset ends a session or a start meets a reset; each record on offer held
       unchanged until taken, delivered once and counted in ``DELIVERED``
   * - ``cases``
     - Every file in tests/cases, each after a ring reset, with its injections and stalls.
     - protocol model counterexamples
     - exact scoreboard, strict order for cases without stalls, every wait within the case's
       ``expect_wait_max``; no case file is a failure

Running the bench
-----------------

``make bench-verilator`` builds the bench with Verilator (``--binary --timing``, one simulation thread,
three build jobs) and runs every run, and ``make bench-sim`` runs the same runs in the four-state
simulator, whose command line comes from ``TB_SIM`` in the tools' make include. Both print one line per
run with its verdict and wall time, then ``N passed, N failed``. A run passes when it exits with 0,
prints no ``BENCH FAIL``, its last ``BENCH`` line is ``BENCH PASS`` and it has the four ``HOLD`` lines of
the hold monitors, each with 0 violations. Both targets compile the monitors (``TB_HOLD_FILES``) with the
bench, and sign-off does not (Data held across clock crossings).

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``TB_BUILD``
     - ``build/tb``
     - build and log folder
   * - ``TB_START``
     - ``+verilator+rand+reset+2`` and the seed
     - Verilator's start state; empty starts every flop at 0
   * - ``TB_SEED``
     - 1
     - seed of the start state and of the simulator
   * - ``TB_PERIOD_NS``
     - 0.943
     - ``ring_clk`` period, passed as ``+period_ns``
   * - ``TB_RUNS``
     - the twelve runs
     - each run's plusargs joined by ``+``

The case run replays every ``*.txt`` file in tests/cases, listed in ``+cases`` with commas. Each file
starts after a ring reset, and its cycles count from the first cycle in which ``eng_in_tready`` is 1.
A case without stalls is checked in strict order.

The behavioural SRAM model can hold one cell at a fixed value in every macro whose instance name ends
in ``+sram_fault``, so that a memory test fails. These plusargs select the cell, and without
``+sram_fault`` the model is fault-free. The bench reads the same plusargs and expects exactly those
macros to fail, each with the cell's address as its first failing address. At the block, ``trst`` holds
bit 93 of address 167 at 0 in the four upper macros and ``mbist_traffic`` holds bit 17 of address 88
(the complement of 167) at 1 in the four lower ones, in the make fragment and in the block's design
file alike. Every macro therefore fails in one session and passes in the other. A stuck cell would
corrupt a spilled record, so ``mbist_traffic`` keeps every engine ready. The tile's design file runs
both without a stuck cell, and its memory tests then expect every macro to pass.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+sram_fault=PATH``
     - every macro whose instance name ends in ``PATH``, for example ``u_bank<b>.u_sram_lo.u_macro``
       (macro 2b alone), ``u_sram_hi.u_macro`` (the four upper macros 2b + 1) or ``u_macro`` (all eight)
   * - ``+sram_fault_address=N``
     - the cell's address, 0 to 255
   * - ``+sram_fault_bit=N``
     - the cell's bit of the word, 0 to 127
   * - ``+sram_fault_value=N``
     - 0 or 1, the value that every read of the cell returns

In March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) a cell stuck at 1 is first read
wrong by the r0 of the second element, and one stuck at 0 by the r1 of the third. Every failing read of
a single stuck cell is at the cell's own address, so that address is the macro's first failing address.

The figures that the runs print are ``throughput_pct`` and ``short_stall_pct`` (``workload``), the
window's start and end in ns for the power analysis (``window_start_ns``, ``window_end_ns``), each
pattern's rate and bound in percent (``random_tready``), the neighbour streams (``blocked_engine``),
the waits and rates of ``starve_ring``, the refill rates in cycles per record (``bank_collision``),
``mbist_cycles`` (``mbist_traffic``, from the start's Update-DR to the end of the status scan) and
``wait_max`` in every run. In ``blocked_engine`` the largest wait includes the records for engine 4
that wait behind the blocked head, as designed.

Changes for the current interface
---------------------------------

The bench was brought in line with the current Monkfish-RING interface as follows.

- Every run starts with the power-on reset described under Testbench. Before, the resets fell at
  0.05 ns while the design's assertions were already on, and they judged the power-up state.
- The ring reset asserts without a clock edge, so the ports must be idle 10 ps after the pin falls.
  The bench's allowance of 4 ring cycles is gone.
- The AHB slave now holds ``ahb_hreadyout`` at 0 in reset and for four cycles after the release
  (``FAB_RESET_SYNC_CYCLES``), and the first access after the release is served after those wait
  states. The bench had wanted ``ahb_hreadyout`` high in reset and no wait state.
- The refill figures come from the specification's 2 records in 6 cycles. The bench had taken 2 in 5
  cycles from an earlier derivation, and 3.5 cycles per record for a bank pair, which it now derives as
  at most 4.0. A stop that refills faster than 2 in 6 cycles now fails.
- The waiting bound uses the specified 24 x 8 cycles per record in place of the earlier 124.

The fill (with the record in the refill register), class 3 at a fill of 102 and the reworded ring stop
rules change no expectation of the bench or of the model. The bench reads the fill and class only
through ``STOP_STATE``, and checks them against the queue's records and the class table.

The lone-record check of ``starve_ring`` at ``AGE_LIMIT`` 8 failed on the bench, not on the design.
After the continuous phase, the bench had left a record on engine 0's port and waited a fixed 300
cycles before it armed the bound. That record entered stop 0 behind 10 older records for stop 4, so it
was not alone, and its wait of 269 cycles counted the time in which it was not yet eligible. The bench
now waits until engine 0 has nothing outstanding before it arms a lone-record bound. It also took
``SLOT_DEPTH`` as 6, where the design runs at 7, and the total waiting bound is now
``AGE_LIMIT`` + (``SLOT_DEPTH`` + 4) x 24 x 8 cycles, since up to ``SLOT_DEPTH`` + 3 older records for
other destinations can stand ahead of a record, in the slot buffer and the injection queue.

Results
-------

The sign-off figures come from ``signoff run signoff/monkfish_ring.toml --only design,bench -j 4``,
which builds the bench in Verilator and runs it from an all-zero start. The design check passed 14 of
14 items, and the bench all 12 runs and 17 of 17 items, in 68 s for the check with its build. The wall
times below are the simulator's own, 19.3 s for the twelve runs together.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - run
     - verdict
     - wall (s)
     - figures
   * - ``workload``
     - pass
     - 1.1
     - ``throughput_pct`` 100.00, ``short_stall_pct`` 100.00, every latency of the first window 7
       cycles over one hop, ``wait_max`` 95
   * - ``random_tready``
     - pass
     - 1.5
     - uniform 10.30% (bound 25), uniform with the own stop 10.60% (22.22), all to one 4.20%
       (14.29), hot spot 9.10% (25), ``wait_max`` 1,025
   * - ``random_tready`` seed 2
     - pass
     - 1.4
     - uniform 11.40%, uniform with the own stop 9.50%, all to one 4.20%, hot spot 9.30%,
       ``wait_max`` 404
   * - ``blocked_engine``
     - pass
     - 2.2
     - stop 3 at fill 105 and class 3 with 12 records held at stop 2, neighbours 100% before and during
       the stall of engine 5 (fill 119), its backlog drained in 401 cycles, every stalled stop of
       ``class3_stops`` settled at fill 111, ``full_queue_fill`` 126
   * - ``starve_ring``
     - pass
     - 2.6
     - lone-record wait at most 56 cycles at ``AGE_LIMIT`` 32 (bound 224) and 35 at ``AGE_LIMIT`` 8
       (bound 200), stop 0 at 6.23% with the streams at 39.83 to 50.30%, all-to-one wait at most 283
       with stops 2 to 7 at 8.15 to 4.15%, neighbour traffic back at 100%, every record of the aging
       phase exactly ``AGE_LIMIT`` cycles above the idle latency (``aging_exact_misses`` 0), stop 4's
       record among the marked slots 15 cycles (the idle 7 and ``AGE_LIMIT`` 8)
   * - ``bank_collision``
     - pass
     - 0.7
     - 3.02 and 3.02 cycles per refilled record for stops 0 and 7 together, 3.00 for stop 7 alone,
       the spill pair and the third record delivered in order
   * - ``reset``
     - pass
     - 0.4
     - ``wait_max`` 137
   * - ``reset_sweep``
     - pass
     - 2.7
     - 136 sweep points
   * - ``registers``
     - pass
     - 0.5
     -
   * - ``trst``
     - pass
     - 3.2
     - macro 4 failing at address 167 (``MBIST_STATUS`` pass flags 11101111), the others passing
   * - ``mbist_traffic``
     - pass
     - 1.5
     - ``mbist_cycles`` 4,841, ports held for 2,624 cycles
   * - ``cases``
     - pass
     - 1.4
     - four files; the R4 case waited at most 101 cycles against its 1,376

``make bench-sim TOOLS_THREADS=3`` (the four-state simulator, from X) passed all 12 runs in 27.4 s,
with the same ``starve_ring`` figures (56 and 35 cycles). ``make bench`` (Verilator, random start from
seed 1, four build jobs) passed all 12 runs in 31.5 s. In both, ``trst`` found macro 4 failing at
address 167 and the other seven passing. No control output was unknown once the resets
had acted, and no assertion of the design failed in either simulator. The runs find no fault of the
design against the specification.

From the all-zero start, the design's assertion "fill or credit flags out of step with the counts"
(in the tile's spill port) fails at the first ``ring_clk`` edge, 0.2 ns after ``ring_rst_n`` has
fallen, because it judges the state from before the tile's synchronous reset. The bench holds the
design's assertions off until just after that edge.

On the current bench, ``make bench`` passed all twelve runs from Verilator's random starts of seeds 1, 2
and 3, from all ones (``TB_START=+verilator+rand+reset+1``) and from zeros (``TB_START=``), and ``make
bench-sim`` passed them from X (draws-2).

With the checks on held crossing data, sign-off's lock, design, bench and coverage checks passed every
item, the twelve runs taking 26.3 s together (``registers`` 0.87 s). ``make bench`` (Verilator, seed 1,
four build jobs) passed all twelve runs in 31.8 s and ``make bench-sim`` in 22.5 s, each run with its
four ``HOLD`` lines. Over the twelve runs of ``make bench-sim`` the monitors opened and closed these
windows, none with a violation (draws-3).

.. list-table::
   :header-rows: 1

   * - crossing
     - windows
     - loaded
   * - ``config_payload``
     - 393
     - 388
   * - ``read_address``
     - 562
     - 558
   * - ``read_data``
     - 557
     - 546
   * - ``status_snapshot``
     - 2,581
     - 2,466

A window that a reset closes, or that is still open when the run ends, counts as opened and not loaded.

Gate-level runs
---------------

Sign-off's gate-level check runs every run of the bench on the synthesized and on the final netlist of
its level, each from three random starts and from all ones, in Verilator without delays. At the block
the top's own logic is the netlist and the tiles are RTL. At the tile, the tile's netlist stands in all
eight places and the top is RTL. Each item is named by its netlist and run, for example
``synth/test=reset``, ``final/test=reset_sweep`` or ``final/test=mbist_traffic``, and in the runs below
every item reads "passes from seed1, seed2, seed3, ones".

.. list-table::
   :header-rows: 1

   * - run
     - level
     - items passed
     - time (s)
   * - signoff-4
     - ``ring_tile``
     - 24 of 24
     - 282
   * - signoff-top-5
     - ``monkfish_ring``
     - 24 of 24
     - 222
   * - release-2
     - ``ring_tile``
     - 24 of 24
     - 313
   * - release-2
     - ``monkfish_ring``
     - 24 of 24
     - 264
   * - draws-3
     - ``ring_tile``
     - 24 of 24
     - 200
   * - draws-3
     - ``monkfish_ring``
     - 24 of 24
     - 224

The block's memory tests hold the stuck cells of its design file, so ``final/test=mbist_traffic`` ran a
session under traffic with four failing macros on the top's final netlist. The tile's design file runs
them without a stuck cell. The release-2 runs used the bench of the release commit, whose ``starve_ring``
has no ``reserved_run`` phase, and the other eleven runs are those of the bench at that time. They start
in two states. The four-state reset simulation and the MBIST netlist run of the own checks take the
final netlists of both levels together, from X, with benches of their own (checks-2).

The draws-3 runs used the current bench, with the checks on held crossing data, on Release 1.1's
synthesized netlists and final databases (``signoff run ... --only gatesim -j 4``). The block's check
took 221 s on the bench before the change. In every ``registers`` run the design stayed 5 records under
the acknowledge's deadline at full rate. The hold monitors are not in sign-off's bench. On the block's
netlists they would have nothing to bind to, since gate simulation compiles the flat netlist ahead of
the RTL modules and those modules are never instantiated.

Revision bench on Release 1.1's netlist
---------------------------------------

The revision's bench patch (``eco/block_revision_id/tb.patch``) expects ``ID`` 0x4D4B_5202 and
``IDCODE`` 0x24D5_2001. ``make eco-bench-old-netlist`` applies it to a copy of ``tb/`` in the build
folder and runs ``registers``, ``reset``, ``reset_sweep`` and ``trst`` (with its stuck cell) in the
four-state simulator on Release 1.1's final netlists, which still hold 0x4D4B_5201 and 0x14D5_2001. The
block's netlist, the tile's netlist in its eight places, the SRAM model and the kit's cell models are put
together as for the own netlist checks. ``ECO_OLD_TOP_NETLIST`` and ``ECO_OLD_TILE_NETLIST`` name the
netlists, by default each level's ``final.v`` in the build folder.

The target passes only if every run is built, ends with a verdict and fails, if every ``BENCH ERROR``
line of a run is one of the bench's messages for a read of 1.1's ``ID`` or ``IDCODE``, with no error
left unprinted, and if each run that reads ``ID`` (``registers``, ``reset``, ``reset_sweep``) or
``IDCODE`` (``trst``, ``reset``, ``reset_sweep``) shows that failure. A missing netlist fails it at once. ``ECO_OLD_PATCH=`` runs the
unpatched bench, which passes all four runs on 1.1's netlists, so the target must then fail. eco-bench-1
records both.

Resets across clock edges
-------------------------

Two benches of their own cover what a zero-delay run of the block cannot show.

``tb/ring_tile_tb.sv`` drives ``ring_tile`` alone with the design's assertions on (``make
bench-tile-verilator``, ``make bench-tile-sim``). Its runs are ``link`` (a record for another stop at
link-in with a reset of one to three cycles at each offset around it), ``traffic`` (seeds 1 to 3, records
in flight at both ports with random reset pulses of one to three cycles) and ``session`` (seeds 1 and 2,
the MBIST session's pattern, ``ring_rst`` and ``ring_rst_early`` without ``eng_rst_early``). It checks
that link-out is empty where the reset requires it, that every record delivered entered after the last
reset, and that an offer at ``eng_out`` holds until taken unless ``eng_rst_early`` drops it.

``tb/reset_split_tb.sv`` runs the synthesized block, with the tile's synthesized netlist, zero-delay and
in four states (``make reset-split``). A link reset asserts without a clock, so at the edge where it
asserts each flop of the receiving domain may or may not take it. The bench holds the link reset's net
at X for exactly that edge and then settles every synchronizer first stage that took the X to 0 or 1,
each way in turn. A case passes when no flop is left unknown and its outcome is legal:

- ``read``: ``ring_rst_n`` at each ``fab_clk`` edge from the address phase of a read of ``DELIVERED`` 1
  (18 runs). The read must end with a two-cycle ERROR or with the value that the ring read for it.
- ``mbist``: ``trst_n`` at each ``ring_clk`` edge from the Update-DR of an MBIST start, for a first start
  and a second one, and alone after a session (72 runs). The start must be taken whole or not at all,
  and a TRST alone must start nothing.
- ``config``: ``fab_rst_n`` at each ``ring_clk`` edge after a ``COUNT_CLEAR`` sent an odd or an even
  number of times, and against a configuration in flight (48 runs). The counters and the ring's copy of
  the configuration must stay as they are.

``SPLIT_SETTLE=all`` also settles every other flop that took X at random, which turns a split into the
outcome that it causes. The method models only the asserting edge, a first stage that settles within one
cycle and a fixed phase of the other clock in each run, on the synthesized netlist without delays. It
reads and sets flops by instance name, so it is not part of sign-off's bench.

Both benches were seen to fail on the RTL before the resets were mended (reset-faults-1): the tile's
assertion ``passing_record_leaves_in_two_cycles`` stopped ``link``, and ``session`` lost the offer; 10
of the 18 ``read`` runs, 8 of the 72 ``mbist`` runs (at the edge where the start was taken) and all 48
``config`` runs failed, with an OKAY carrying the previous read's data, a one-cycle ERROR, busy without a
session and counters cleared by a fabric reset among the outcomes under ``SPLIT_SETTLE=all``.

Checks seen to fail
-------------------

Each check was seen to fail once on a bad design or on a bad copy of the bench. The mutants named
below are those of the sign-off mutation check, selected in its mutated design, which was built with
this bench outside the repository and run from the all-ones start that the check uses. The faults were put at the ports of a copy of the
design, built outside the repository with the design's assertions off, and each row names the run that
caught it and its first message.
A behavioural stand-in without a ring, used before the RTL existed, also failed the link capacity check
(one link carried 1,982 records in 1,500 cycles). The checks added for the current interface were seen
to fail on the design itself, in an earlier sign-off run (the three rows marked "the design"). The
lone-record bound and the total waiting bound were seen to fail on a copy of the bench built outside
the repository and run as ``starve_ring`` (the last two rows). The reads held over a fabric reset were
seen to fail on the RTL from before the register block kept the fabric reset out of its ring reset, run
with the current bench in Verilator on a copy of that revision (the row marked "the RTL before").

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first message
   * - ``eng3_out_tready`` seen a cycle late (the registered ready of R2)
     - ``random_tready``
     - record delivered twice
   * - payload bit 7 flipped on engine 5's output when bit 40 is set
     - ``workload``
     - unknown record
   * - ``eng2_in_tready`` held high while ``ring_rst_n`` is low
     - ``reset``
     - ports not idle 4 cycles after ``ring_rst_n`` fell (the earlier allowance)
   * - every ERROR response turned into OKAY
     - ``registers``
     - back-to-back transfer to 0x014 ended OKAY
   * - ``tap_tdo_en`` stuck at 1
     - ``trst``
     - ``tap_tdo_en`` is 1 in Test-Logic-Reset
   * - one transfer of engine 1 hidden from the engine
     - ``workload``
     - record never delivered
   * - ``eng4_in_tready`` low to the engine every 50th cycle while the design takes the record
     - ``workload``
     - record delivered twice
   * - ``tap_tdo`` inverted
     - ``trst``
     - IDCODE after TRST reads 0xEB2ADFFE
   * - ``eng6_in_tready`` unknown from cycle 200
     - ``registers``, four-state
     - unknown control output
   * - ``ahb_hresp`` unknown
     - ``registers``, four-state
     - unknown AHB control output
   * - the design, ``eng2_in_tready`` 1 after the power-on fall of ``ring_rst_n``, random start
     - every run
     - ports not idle as ``ring_rst_n`` falls
   * - the design, ``ahb_hreadyout`` 1 at the first edge of a fabric reset
     - ``reset``
     - hreadyout 1 while ``fab_rst_n`` is low
   * - the design, three wait states after the fabric reset
     - ``reset``
     - read of ID in the first cycle after the fabric reset held for 3 cycles, expected 2
   * - the RTL before the register block kept the fabric reset out of its ring reset (``ahb_hreadyout``
       back two cycles after the release, the crossing two cycles later)
     - ``reset``
     - hreadyout 1 at fab_clk edge 3 after fab_rst_n rose, then read of ``DELIVERED`` 3 in the first
       cycle after the fabric reset ended with ERROR, and ``STATUS.RING_RESET`` reads 1 in the first
       cycle after a fabric reset alone (``STATUS`` 0x00000003)
   * - the bench, 5 cycles for engine 0 to clear before the lone records at ``AGE_LIMIT`` 8
     - ``starve_ring``
     - engine 0 still has 13 records outstanding, then record 17538 took 225 cycles against 216
   * - the bench, total waiting bound cut to ``AGE_LIMIT`` alone
     - ``starve_ring``
     - record 1402 from 0 to 4 waited about 56 cycles to enter the ring, bound 32
   * - the design with mutant 5 of the sign-off draw (stop 3's injection queue misses a record written
       behind its head)
     - ``workload``
     - record from 3 to 4 took 8 cycles, expected exactly 7
   * - the design with mutant 18 (the ring read address loads in every cycle without an error)
     - ``registers``
     - back-to-back read 0 of 0x100 gave 123, expected 126
   * - the design with mutant 24 (stop 2's slot-buffer ages stop at 223)
     - ``starve_ring``
     - bursts to the next stop at ``AGE_LIMIT`` 225: record never delivered
   * - the design with mutant 27 (stop 2 writes class 3 as 2)
     - ``blocked_engine``
     - stalled stop 2 reads class 2 at fill 128, and class 2 while draining
   * - the design with mutant 29 (stop 0 never reaches class 3 by its fill)
     - ``blocked_engine``
     - stop 0 with seven stops sending to it reads class 2 at fill 128
   * - the design with mutant 16 (stop 7's injection-queue entry 3 keeps three destination bits)
     - ``blocked_engine``
     - stop 0 at class 2 spilled 1 records within 195 cycles at ``AGE_LIMIT`` 240
   * - the tile with mutant 1 of its draw (an aged flag of the decision stuck at 1)
     - ``registers``
     - stop 0 with its engine idle and traffic passing reads ``STOP_STATE`` 0x00010000
   * - the tile with mutant 4 (bit 31 of egress entry 0 stuck at 0)
     - ``workload``
     - unknown record
   * - the tile with mutant 7 (records aged one cycle late)
     - ``starve_ring``
     - record from 7 to 0 took 9 cycles, expected exactly 8 (``AGE_LIMIT`` 1)
   * - the tile with mutant 24 (bit 7 of the head's next age inverted)
     - ``starve_ring``
     - record from 7 to 0 took 9 cycles, expected exactly 10
   * - the tile with mutant 25 (the record behind the head taken as aged)
     - ``starve_ring``
     - record from 7 to 0 took 7 cycles, expected exactly 9
   * - the bench, the stalled stops of ``class3_stops`` released for 40 cycles between the two reads
     - ``blocked_engine``
     - stop 0 at class 3: ``SPILLED`` went from 111 to 111 and fill from 111 to 96
   * - the bench, a draining stop judged as stalled from an empty queue
     - ``blocked_engine``
     - stop 0 reads draining while its engine has been stalled from an empty queue
   * - the bench, ``starving`` forced into the state of a stop judged to have nothing waiting
     - ``blocked_engine``
     - stop 7 reads starving with no record of its own waiting
   * - the bench, the last ``SPILLED`` read of ``class2_hold`` at ``AGE_LIMIT`` + 5 cycles
     - ``blocked_engine``
     - stop 0 at class 2 spilled 2 of 19 aged records at ``AGE_LIMIT`` 200
   * - the bench, the lower bound to other stops raised by 5 cycles
     - ``starve_ring``
     - record from 4 to 5 took 134 cycles, before it was aged (at least 139)
   * - the design with mutant 6 (macro 4's failure record never loads)
     - ``trst``
     - ``MBIST_STATUS`` after the session: pass 11111111, expected pass 11101111, and 0 as the first
       failing address of macro 4, expected 167
   * - a copy of the design in which no macro's failure record loads
     - ``trst``
     - the same two messages
   * - the SRAM model given ``+sram_fault_bit=200``
     - ``registers``
     - the model's error: no cell at address 167, bit 200
   * - the bench given ``+sram_fault=u_bank9.u_sram_lo.u_macro``
     - ``trst``
     - ``+sram_fault`` names no macro
   * - the design with mutant 8 (the ring's copy of ``CLASS2_FILL`` loads in every cycle)
     - ``reset``
     - record from 7 to 0 took 39 cycles, expected exactly 7
   * - the design with mutant 99 (stop 4 claims a marked slot without an aged record)
     - ``starve_ring``
     - stop 4's record among the marked slots that it freed took 23 cycles, expected exactly 15
   * - the tile with mutant 98 (the fill read as almost full in every cycle)
     - ``bank_collision``
     - record from 4 to 5 with index 9 delivered after index 10
   * - the tile with mutant 7 of draw 7 (bit 4 of the tile's copy of ``CLASS2_FILL`` stuck at 0)
     - ``registers``
     - stop 0 at fill 16 reads class 2 with ``CLASS2_FILL`` 17, expected 1
   * - the tile with mutant 3 of draw 11 (bit 2 of the hold-off decrement stuck at 0)
     - ``starve_ring``
     - hold-off at stop 0: record 2 left 4 cycles after the one before, expected exactly 8
   * - the block with mutant 97 of draw 7 (stop 6's hold-off count reset to 4)
     - ``starve_ring``
     - hold-off at stop 6: first record took 102 cycles, expected exactly 98 (the first reserved slot)
   * - the block with mutant 104 of draw 7 (stop 1's hold-off count loaded with 6)
     - ``starve_ring``
     - hold-off at stop 1: record 2 left 5 cycles after the one before, expected exactly 8
   * - the block with mutant 7 of draw 11 (stop 7's head destination taken from entry 1)
     - ``blocked_engine``
     - stop 0 at class 2 spilled 3 records within 155 cycles at ``AGE_LIMIT`` 200, among records for
       other stops
   * - the block with mutant 5 of draw 7 (bit 1 of macro 2's first failing address stuck at 1)
     - ``mbist_traffic``
     - ``MBIST_STATUS`` after the session in traffic gives 90 as the first failing address of macro 2,
       expected 88
   * - the block with mutant 12 of draw 11 (the hold of bit 1 of macro 7's first failing address lost)
     - ``trst``
     - ``MBIST_STATUS`` after the session gives 165 as the first failing address of macro 7, expected
       167
   * - the block with mutant 93 of draw 7 (March C-'s last element taken as two operations)
     - ``mbist_traffic``
     - memory test after the session in traffic held the ring 2880 cycles, expected at most 2654
   * - the block with mutant 24 of draw 7 (a record that moves into stop 1's slot-buffer entry 1 counts
       as aged one cycle early)
     - ``starve_ring``
     - reserved run at stop 1: the record for stop 3 took 11 cycles, expected exactly 12
   * - the block with mutant 5 of draw 11 (the ring read data loads while the synchronized request
       toggle is 1)
     - ``registers``
     - ``DELIVERED`` 3 during traffic read 100, above the 99 records taken by the acknowledge's deadline
   * - the same mutant in a copy of the RTL, with the hold monitors, four-state
     - ``registers``, ``reset``, ``reset_sweep``
     - ``read_data`` changed from 0x6e to 0x6f between its toggle and the load
   * - a copy whose configuration payload loads in every cycle of ``config_busy``, four-state
     - ``registers``, ``reset_sweep``
     - ``config_payload`` changed from 0x15a40 to 0x15a33 between its toggle and the load
   * - a copy whose ring read address loads from every NONSEQ read, wait states included, four-state
     - ``registers``
     - ``read_address`` changed from 0x4 to 0x10 between its toggle and the load
   * - a copy whose ring read address loads in every cycle whose address decodes without an error (a
       mutant that survived the sign-off mutation check), four-state
     - ``registers``, and ``reset`` through the hold monitor alone
     - ``DELIVERED`` 5 during traffic read 0, scoreboard 98 at the read's start (the wait states
       carried the address of ``SPILLED`` 4)
   * - a copy whose MBIST status snapshot loads while the synchronized request is 1, four-state
     - ``trst``, ``mbist_traffic``
     - ``status_snapshot`` changed from 0x0 to 0x3fd between its toggle and the load
   * - the revision's patched bench on 1.1's final netlists, and the unpatched bench as its bad input
     - ``registers``, ``reset``, ``reset_sweep``, ``trst`` (``make eco-bench-old-netlist``)
     - ``ID (0x000) reads 0x4d4b5201``; with the unpatched bench every run passes and the target fails
       (eco-bench-1)

Mutation check
--------------

The block's figures come from ``signoff run signoff/monkfish_ring.toml --only bench,mutants -j 4``
(485 s for the mutants), run after the checks of ``marked_slots``, ``spill_pair``, the ring reset
inside a fabric reset and the stuck SRAM cell were added. The tile's come from ``signoff run
signoff/ring_tile.toml --only mutants`` (138 s), run after the first three of these and before the
stuck cell, which the tile's run list does not give. Before the phases of ``blocked_engine`` and
``starve_ring`` were added, the block caught 21 of 30 and the tile 24 of 30. Before these last checks
the block caught 27 of 30 and 19 of 20, and the tile 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - draw "all"
     - draw "control"
     - survivors
   * - ``monkfish_ring``
     - 29 of 30
     - 20 of 20 (one proved equivalent and replaced)
     - 25 (all)
   * - ``ring_tile``
     - 29 of 30
     - 20 of 20 (one proved equivalent and replaced)
     - 20 (all)

Both survivors are equivalent to the design, although the check's proof did not replace them.

- Block 25 (bit 2 of the reset value of stop 6's link-in destination inverted): after reset the link-in
  register holds an empty slot. It changes only the destination field of that empty slot, which no
  port reads.
- Tile 20 (``fill_full`` lost from the spill term of ``full_next``): a spill is taken only while
  ``spill_allowed`` is 1, and ``spill_allowed`` keeps the fill below 128 (the spill port asserts both).
  In that term ``fill_full`` is therefore always 0, and the removed term changes nothing.

``make mutant-proofs`` proves both with Yosys and ABC, in about 3 minutes. Each proof is a miter of the
original ``ring_tile`` and a mutated copy, run from the reset sequence that the block gives the tile,
with free inputs. Scan is held off, clock-gated registers are read as load-enabled registers, registers
without a reset start at 0 in both copies, and the south port answers only spills and refill requests
sent earlier. ABC merges the registers that stay equal, searches 60 cycles for a difference, and proves
the rest by PDR. Only a proof or a counterexample is a verdict.

- The original tile never takes a spill while its fill is at 128. The proof needs the record count
  (fill = spill credits used + refillable + in flight) beside it. With that assumed, ``fill_full`` lost
  from the spill term changes no output of the tile in any cycle.
- With ``link_in_dest`` reset to 4, and an empty slot allowed to arrive with any destination, only the
  destination bits of an empty slot leaving on the ring can differ. The same holds for an unmutated
  tile, which stands for the other seven stops. That no block output changes then follows from the
  ring ports, which are registered and connect only tile to tile. This last step is argued, and no
  block-level miter was run.

``make mutant-proofs-bad`` gives a counterexample for an observable mutant of each line (``fill_full``
lost from the other term, ``fill_full`` stuck at 1, and ``link_in_valid`` reset to 1). That the bank
controllers answer the south port as the proof assumes is argued from the RTL and the bench's
assertions, and was not proved.

Block 6, 8 and 99 and tile 98 survived before and are now caught by ``trst``, ``reset``,
``starve_ring`` and ``bank_collision``, as listed under "Checks seen to fail".

The 1.2 GHz configuration draws its own mutants. Its mutants 17 (all) and 92 (control) hold the load
condition of the register block's ``read_address`` at 1, so that the register takes ``ahb_haddr`` in
every cycle whose address decodes without an error (fab-reset-1, release-10). The master now drives
another counter's address through a read's wait states, and at 943 ps a copy with that mutant fails
``registers`` in the simulator. At 833 ps the same copy passes ``registers``, ``random_tready`` and
``reset_sweep``, and both survivors are argued equivalent there. The ring side loads the counter at the
third ``ring_clk`` edge after the request toggle at the latest, which is 2.5 ns at 833 ps, while the
mutated register can first change at the next ``fab_clk`` edge, a full 2.5 ns period after the toggle.
The argument holds for any ``fab_clk`` up to the specification's 400 MHz and was not proved.

Two more draws, seeds 7 and 11, left 14 survivors between the levels (draws-1). Eleven are caught now:
by the ``CLASS2_FILL`` threshold at every stop in ``registers``, the hold-off at every stop in
``starve_ring``, class 2 among records for other stops in ``blocked_engine``, the stuck cell in four
macros in each of ``trst`` and ``mbist_traffic``, the bound of 2,654 cycles on the ports' hold in a
memory test, and a record meeting its first decision inside a run of reserved slots in ``starve_ring``
(``reserved_run``, block 24 of seed 7). With these checks the default draws still catch 29 of 30 and
20 of 20 at both levels, the block's run again with ``reserved_run`` (343 s). The figures below come
from the four draws run again on the current bench, ``signoff run signoff/ring_tile.toml --only mutants
--seed 7 -j 4`` and likewise for seed 11 and for the block (draws-2). They equal those taken before,
and every survivor is the same mutant. The block's draw 11 was run again after the checks on held
crossing data were added, and its last survivor, mutant 5, is now caught. The default draws of both
levels kept their scores and survivors on that bench (draws-3).

.. list-table::
   :header-rows: 1

   * - level
     - seed 7, all and control
     - seed 11, all and control
     - survivors left
   * - ``monkfish_ring``
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20 (29 of 30 before draws-3)
     - 6, 16, 92 (seed 7)
   * - ``ring_tile``
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 6, 103 (seed 11)

The fill of a stop never passes 127. Let the fill be 101 in some cycle T and at least 102 from T + 1 on.
The class written into a slot at link-in is that of the fill one cycle before, so every slot that
passes link-in from T + 2 leaves with class 3 and takes no new record for the stop on its way round.
Each of the 24 slots can then be spilled at most once more, with the record that it already carries,
and the slot at link-in in cycle T + 1, which left with a lower class, once before that. That is at most
25 spills on top of 102. Four survivors follow from this bound and are equivalent.

- Tile 103 and block 92 (``fill_full`` stuck at 0): ``fill_full`` is 1 only at a fill of 128.
- Block 6 (``fill_almost_full`` decoded at 126 in stop 6): it blocks a spill at a fill of 127 for one
  cycle, or lets one through at 128. The design never spills at 127, since that would make 128, so the
  two never part.
- Tile 6 (the clock of the gate of bits 258:256 of injection entry 0 inverted): those bits are the top
  three bits of the entry's one-hot destination. They load at the falling edge of the write cycle, with
  the same data as at the rising edge, because the engine inputs and the write enable change only at
  rising edges. A ring reset that asserts in that half cycle can leave them loaded where the design's
  are not. They are read only through the head's destination, masked by the entry's valid bit, which
  is 0 during the write and after a reset, and the next write loads both copies alike.

Block 16 of seed 7 (the ring half of MBIST's status request synchronizer resets to 1) is equivalent
at the ports while the clocks keep the periods of the Monkfish-RING interface (Clocks and resets). Both
halves of the status crossing are reset from ``trst_n`` and ``ring_rst_n`` together. The mutant's
synchronizer leaves reset at 1, so the acknowledge toggle rises for one ``ring_clk`` cycle, which
ends at most four cycles after the pins release. The TAP's acknowledge synchronizer is held in reset
until the second ``tck`` edge after the release, at least one 20 ns period later, so it never samples
the pulse. The snapshot that the mutant loads during the reset is loaded again before any real acknowledge. Had the TAP
seen the pulse, it would have taken its copy of ``MBIST_STATUS`` one handshake early, from the
sequencer's state at that time. The interface lets the status follow the sequencer within about 4
``tck`` cycles (TAP and memory BIST), so that cycle is allowed too, and after a ring reset both copies
are all zeros, the sequencer's reset state.

A probe outside the repository ran ``trst``, ``reset``, ``reset_sweep``, ``registers`` and
``mbist_traffic`` on the design and on a copy with this mutant (draws-2). The copy made 122 extra
acknowledge pulses, and the TAP's acknowledge and every load of its status copy were the same as the
design's. With ``tck`` at 1.1 ns instead, the TAP took the pulse in ``reset``. The argument therefore
rests on the ratio of the clocks, and it assumes that ``ring_clk`` runs while a reset is released.

Block 5 of seed 11 (the ring read data loads whenever the synchronized request toggle is 1) survived
draws-1 and draws-2. The design loads the read data once, in the cycle after a request arrives. After a
read that sets the toggle, the mutant goes on loading until the fabric has taken the data, so the read
data changes after the acknowledge has been sent. Each count that it returns is still that of a cycle
between the address phase and the response, which the interface allows (Where requests meet), and a
simulation without delays never takes bits of two counts, so no check at the ports saw it. The checks on
held crossing data now catch it. In the mutation check, ``registers`` fails on ``DELIVERED`` reads above
the acknowledge's deadline, in 9 of its 22 reads, and in ``make bench-sim`` the hold monitor of the read
data fails ``registers``, ``reset`` and ``reset_sweep`` (draws-3). Between reads the mutant also loads
while the fabric changes the address, and after a read that clears the toggle its last load comes one
cycle before the design's. Neither check judges these loads, because they come before the acknowledge
and the address itself is held as it must be. The mutant is caught by the reads that set the toggle.

Limits of the bench
-------------------

- The bench sees only the ports, apart from the hold monitors, which sign-off does not run. The
  6-cycle refill bound and the staging credits are asserted inside the tile, and the bench checks the
  refill rate that follows from them. The wait to enter the ring is
  estimated from the delivery latency, because the insertion cycle cannot be seen.
- It runs at ``SLOT_DEPTH`` 7 only, the depth of the block. The throughput script builds the workload
  run at every legal depth, 4 to 7, on a copy of the RTL, where the bench's waiting bound stays that of
  depth 7. The other runs have not been run at depths 4 to 6.
- The R4 case file allows a wait of 1,376 cycles, the total bound before the current interface. It is
  tighter than the 2,144 cycles that the bench applies to the other runs, and the case passes it.
- ``scan_en`` and ``test_mode`` stay at 0. The chains are checked by the scan shift simulation.
- A failing macro cannot be made from the ports, so the memory tests make them in the SRAM model. Two
  faults are tried, one in each session: bit 93 of address 167 stuck at 0 in the four upper macros
  (``trst``) and bit 17 of address 88 stuck at 1 in the four lower ones (``mbist_traffic``). Every
  macro's failure record is loaded once, and since 88 is the complement of 167, every bit of the
  records is seen at both levels across the eight macros. A fault that needs another address, another
  March element or two failing cells in one macro is not tried.
- A single stuck cell fails only at its own address, so the check does not tell the first failing
  address from a later one.
- ``reserved_run`` leaves one record waiting in slot-buffer entry 0, so the record inside the run of
  reserved slots always moves into entry 1. The same early aging of entries 2 to 6 is not tried.
- A stuck cell in ``mbist_traffic`` would corrupt a spilled record, so that run keeps every engine
  ready and spills nothing, and no spilled record is judged while a cell is stuck.
- The AHB master issues no SEQ or BUSY transfers, and ``ahb_hready`` always follows the slave. The
  32-bit counters are not run to their wrap.
- Ring-domain reads use a polling read that repeats a read ended with ERROR, as it must after a ring
  reset. Only the read of ``DELIVERED`` 3 held over a fabric reset in ``reset`` requires OKAY from the
  first ring read after a fabric reset alone. The fabric resets of ``reset_sweep`` are followed by
  polling reads.
- The polling reads allow 16 data-phase wait states, which is 17 edges from the address phase against
  the specification's 16 cycles. Only the held read of ``DELIVERED`` 3 counts 16.
- The hold monitor of the counter read data opens a window when the acknowledge changes inside a reset.
  From Verilator's start seed 2 (``+verilator+seed+2``) it reports a change during the power-on reset,
  with the current RTL and with that of 88443a9 alike. ``make bench`` starts from seed 1, where it
  does not.
- The allowances above are the bench's own choice where the specification gives no figure.
- The check that no stop refills faster than 2 records in 6 cycles has not been seen to fail, because
  no faulty copy of the design was built for it.
- The queue's limit of 128 is not reached. With seven stops sending to a stalled stop, its fill stopped
  at 126 (``full_queue_fill``), so spills at a full queue are not exercised.
- The check that ``SPILLED`` and the fill stay still at class 3 catches only a leak that lasts. A leak
  that fills the queue to 128 before the first read shows through the class read instead.
- The ring's copy of the configuration returns to its reset values during a ring reset, which the
  ports cannot show: the copy is seen only through a stop's class, and the reset empties every stop.
  The bench checks that the written value is back after the reset.
- The design's assertions are off until 1.15 ns, after the first edge of each clock in reset.
- Sign-off's bench check runs the RTL from an all-zero start, where a power-up fault of the ring ports
  would not show. Its gate-level check runs all twelve runs on the netlists from three random starts
  and from all ones (Gate-level runs). On the RTL, random starts come only from ``make
  bench-verilator``, which passed from seeds 1, 2 and 3 and from all ones (draws-2), and neither
  sign-off nor CI runs it.
- Verilator's random start reaches the design's flops and memories; the four-state run starts from X.
- A block with the netlists of both levels has not run the bench, so MBIST under traffic has not run
  on the whole netlist. Each level's gate-level runs hold the other level in RTL.
- The bench cannot tell when a value crosses a clock domain within what the interface allows. Data that
  changes while another clock samples it shows at the ports only as a ``DELIVERED`` count above the
  acknowledge's deadline, while that counter moves. The hold monitors see it on all four crossings, but
  only on the RTL and only in ``make bench-verilator`` and ``make bench-sim``, which neither sign-off
  nor CI runs (Data held across clock crossings). A late load of ``SPILLED``, ``REFILLED`` or
  ``STOP_STATE`` reaches no check that sign-off runs.
