Monkfish-RING interface
=======================

Monkfish-RING moves 256-bit work records between the eight shader engines of one compute chiplet. Each
engine talks to its own ring stop through two AXI4-Stream ports, one into the ring and one out of it. The
stops pass records around a unidirectional slotted ring, one hop per slot. A record that its destination
stop cannot deliver is spilled to that stop's queue in an SRAM bank on the spine and refilled later. The
block also has an AHB-Lite register block on the fabric clock and an IEEE 1149.1 TAP that runs the memory
BIST.

This document gives what is seen at the ports and registers of both levels, ``monkfish_ring`` (the block)
and ``ring_tile`` (one ring stop, hardened and placed eight times). The wide-memory derivative
``monkfish_ring_wide`` is the same block on fewer, wider SRAM macros. Everything here holds for it except
what its own section lists. The plan and its derivations are in the Monkfish-RING plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - reset of the domain
   * - ``ring_clk``
     - 0.943 ns (1.06 GHz)
     - ``ring_rst_n``, active low, asserted asynchronously, released through a synchronizer
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - ``fab_rst_n``, active low, likewise
   * - ``tck``
     - 20 ns (50 MHz)
     - ``trst_n``, active low, asynchronous, acts with ``tck`` stopped

The three clocks are asynchronous to each other. In scan shift, ``ring_clk`` and ``fab_clk`` both come
from the tester at 10 ns and are timed as one synchronous pair.

Block ports
-----------

``<e>`` is the engine and stop number, 0 to 7. All engine ports are on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``eng<e>_in_tdata``
     - in
     - 256
     - record from engine ``e`` (header and payload below)
   * - ``eng<e>_in_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``eng<e>_in_tready``
     - out
     - 1
     - AXI4-Stream ready, driven from a register
   * - ``eng<e>_out_tdata``
     - out
     - 256
     - record for engine ``e``
   * - ``eng<e>_out_tvalid``
     - out
     - 1
     - AXI4-Stream valid, driven from a register
   * - ``eng<e>_out_tready``
     - in
     - 1
     - AXI4-Stream ready; it acts in the same cycle (it is not registered)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, on ``fab_clk``
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs, on ``fab_clk``
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - TAP data out and its enable, both changed on the falling edge of ``tck``
   * - ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``
     - in, out, in
     -
     - scan chains; ``scan_out`` is driven low in the RTL and connected by scan insertion
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode; bypasses the reset synchronizers to the pins

Records and slots
-----------------

A slot on the ring is 272 bits: a 256-bit record and a 16-bit token sideband. The top byte of a record is
the ring header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 255
     - ``valid``
     - the inserting stop sets it; a consuming stop clears it
   * - 254:252
     - ``dest``, destination stop
     - the engine
   * - 251:249
     - ``source``, source stop
     - the inserting stop; in an empty reserved slot, the stop that freed it
   * - 248
     - ``reserve``
     - a starving stop, or the stop that frees a marked slot; the inserting stop clears it
   * - 247:0
     - payload
     - the engine

At ingress the stop keeps ``eng_in_tdata[254:252]`` and ``[247:0]`` and overwrites ``valid`` with 1,
``source`` with its own number and ``reserve`` with 0. An engine may address its own stop; such a record
goes once round the ring. A record delivered on ``eng<e>_out_tdata`` carries ``dest``, ``source`` and the
payload as inserted, and bits 255 and 248 read 0. The payload of an empty slot is undefined.

Tokens and classes
------------------

Token field ``d`` (bits ``2d+1:2d`` of the sideband) is rewritten by stop ``d`` in every slot that leaves
it, with its own occupancy class. Other stops pass the field unchanged. A stop's fill is the number of its
records that have been spilled and have not yet entered its egress buffer, so staged spills, refills in
flight and a record in the refill register count. The stop's own field on ``ring_out_token`` is the class
that ``stat_class`` showed in the cycle before, that of the fill and draining state three cycles before. A
stop h stops downstream reads the field at its decision stage 3h - 2 cycles after it leaves, so the field
is at most 22 cycles old when another stop reads it, and 25 cycles old when the stop reads its own field a
revolution later.

.. list-table::
   :header-rows: 1

   * - class
     - when
     - admits
   * - 0
     - fill is 0
     - every record
   * - 1
     - fill is 1 or more
     - every record
   * - 2
     - fill is at least ``CLASS2_FILL``
     - aged records only
   * - 3
     - fill is 102 or more (26 or fewer of 128 entries free), or the stop is draining
     - none

The highest class whose condition holds applies. A stop is draining from the first cycle in which its
engine takes a record (``eng_out_tvalid`` and ``eng_out_tready`` both high) while its fill, as registered
at the start of that cycle, is above 0, until its fill is 0 again. Draining stops new records for the stop after a stall, so its queue empties at
the refill rate and direct delivery resumes.

Ring stop rules
---------------

A passing record goes through three registers in a stop (link-in, decision and link-out), so it takes
exactly 3 cycles per stop and a revolution takes 24 cycles. In each cycle a stop decides what leaves in the
slot at its decision stage, by these rules.

#. A valid record for this stop is consumed. It goes to the egress buffer when the buffer has room
   (its registered fill before this cycle's pop, plus refills in flight) and the stop's fill is 0. Otherwise it is spilled when the stop may spill
   (below). Only when neither is possible does it pass unchanged and go round once more.
#. A valid record for another stop passes.
#. A free slot (one that arrived empty and unreserved, one whose unmarked record was just consumed, or one
   whose reservation the stop has just cleared under rule 8) takes the oldest eligible waiting record. A waiting record is eligible when no older waiting record has the same destination and the
   destination's class, read from the token field of the slot at the decision stage, admits it. The
   inserted record leaves with ``reserve`` 0.
#. Records age by one each cycle from the cycle after ingress, also in the injection queue, and saturate at
   255. A record is aged when its age is at least ``AGE_LIMIT``.
#. A stop is starving in a cycle when its oldest eligible record is aged and the slot at its decision stage
   is not free for that record. The slot is also not free for it when it is reserved, or is a marked slot
   that the stop freed, while the stop holds off. While starving, the stop sets ``reserve`` in every valid
   record that passes it.
#. A stop that consumes a record with ``reserve`` set has freed a marked slot. If it has an aged eligible
   record and is not holding off, it inserts that record. Otherwise the slot leaves empty with ``reserve``
   1 and ``source`` set to the freeing stop. That slot is reserved.
#. A reserved slot may be taken only by an aged eligible record of a stop that is not holding off. A stop
   that takes a reserved slot, or inserts into a marked slot that it freed, then holds off. Its hold-off
   count is loaded with 7 and falls by one for each reserved slot that passes its decision stage untaken,
   and it holds off while the count is above 0. A reservation cleared under rule 8 does not count. A slot
   that the stop leaves reserved under rule 6 does not count either.
#. A reserved slot that comes back to the stop named in its ``source`` field has gone a revolution
   untaken. That stop clears the reservation and treats it as an ordinary free slot.

Records for one destination leave a stop in the order in which they entered it. The injection queue takes
one record per cycle while it has room. Its head either leaves at the first decision opportunity or moves
to the slot buffer. Up to ``SLOT_DEPTH`` records waiting on their destinations therefore do not block the
records behind them. With the slot buffer full and the head unable to leave, the injection queue fills and
``eng_in_tready`` falls. This is the designed back-pressure towards a stalled destination.

Spill and refill
----------------

Only records for the stop itself are spilled. A stop may spill when it holds a staging credit and its fill
is below 128. It starts with 2 credits after reset. Each spill takes one, and each ``spill_credit`` pulse
from the top returns one and says that the oldest outstanding spill is written to the SRAM. Only then does
the stop count that record as refillable, so no read meets an unwritten row. ``spill_credit`` acts at the
edge that samples it, so a credit comes back at the earliest 4 cycles after its spill, and a stop spills at
most 2 records in 4 cycles.

While the stop has refillable records, fewer than 2 refills in flight and room in its egress buffer
(counting refills in flight), it requests the oldest with ``refill_req``. A refill is in flight from the
cycle of its request until it enters the egress buffer, so a stop refills at most 2 records in 6 cycles. Refills come back in request
order. The record is in the stop's refill register, at the input of the delivery leg, at most 6 cycles
after the cycle in which ``refill_req`` was high, SRAM read included: ``refill_req`` in cycle 0, the bank's
request register in cycle 1, the macro read in cycle 2 + w, the top's read-data register with
``refill_valid`` in cycle 3 + w and the refill register in cycle 4 + w, where the wait w for the other
stop's reads is at most 2. Arrivals for the stop are spilled while its fill is above 0, so spilled records
are delivered in the order in which they were spilled. While the fill is above 0 and no credit is held,
arrivals go round under rule 1.

Ordering and bounds
-------------------

- No record is lost or duplicated, and a stop's queue never holds more than 128 records.
- Records from one source to one destination arrive in order, unless one of them went round again under
  rule 1.
- A record waiting at a stop leaves within ``AGE_LIMIT`` + (``SLOT_DEPTH`` + 4) x 24 x 8 cycles in which it
  is eligible (2,144 cycles at ``SLOT_DEPTH`` 7 and ``AGE_LIMIT`` 32), while the destinations of the records
  that pass its stop hold a spill credit and are below class 3. Up to ``SLOT_DEPTH`` + 3 older records
  for other destinations can stand ahead of it, in the slot buffer and the injection queue, and each
  takes at most one turn of 24 x 8 cycles. The protocol models note derives the turn.
- A passing record takes 3 cycles per stop, and a refill at most 6 cycles from its request.
- The egress delivers one record per cycle and the ingress takes one per cycle. Traffic from each stop to
  the next, with every engine ready, sustains one record per cycle at every stop. Other patterns are bound
  by the ring's 8 record-hops per cycle; the bounds are in the plan.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two stops of one bank read in the same cycle
     - the upper stop is served first; a read waits at most 2 cycles, so the refill bound holds for both
   * - two staged writes in one bank, with no read
     - the stops take turns
   * - a refill read and a spill write in one bank
     - the read goes first; the write waits in its stop's 2-entry staging FIFO
   * - a consume and a refill into one egress
     - cannot meet: records are consumed directly only while the fill is 0, and a refill counts in the fill
       until it enters the egress buffer
   * - a free slot and several eligible records
     - the oldest eligible record wins
   * - a reserved slot and several aged stops
     - the first stop along the ring that is not holding off takes it
   * - MBIST started during traffic
     - the session holds the tiles and bank controllers in reset; every record in the ring, its stops and
       the queues is discarded, and the ring restarts empty when the session ends. A record on offer at
       ``eng<e>_out`` stays offered until the engine takes it, during the session or after it, and is
       counted in ``DELIVERED``
   * - an AHB access to a ring-domain register during a ring reset
     - ERROR response
   * - two AHB writes to configuration in quick succession
     - the ring domain may see only the last value; a configuration value reaches the ring within 16
       ``fab_clk`` cycles of its write
   * - a counter read during traffic
     - returns the count of some cycle between the address phase and the response

Resets
------

``ring_rst_n`` resets the ring stops, the bank controllers, the MBIST sequencer and the ring-domain
counters. It asserts without a clock edge through the reset synchronizer and its distribution stages, so
``eng<e>_in_tready`` and ``eng<e>_out_tvalid`` fall as soon as the pin falls, also at power-up. While it
is active they stay 0, no transfer is accepted, and all records in flight are discarded. The ring's copy of the configuration returns to its
reset values. Fabric registers keep their values, and AHB accesses to ring-domain registers end with
ERROR. When the ring leaves reset, the register block sends its whole configuration again, and the ring
runs on the reset values until it arrives. The ring leaves reset on one ``ring_clk`` cycle in every tile, and
``eng<e>_in_tready`` rises at the fifth ``ring_clk`` edge after ``ring_rst_n`` rises, and at the third with
``test_mode`` at 1. The minimum length of ``ring_rst_n`` is 32 ``ring_clk`` cycles, which covers the synchronizers into both other domains.

``fab_rst_n`` resets the AHB slave and the configuration registers to their reset values. The slave holds
``ahb_hreadyout`` at 0 while it is in reset, including four ``fab_clk`` cycles after release, so no
transfer is accepted in reset. The first two are its reset synchronizer's, and in the other two the
fabric half of the crossings into the ring domain leaves the reset through a synchronizer of its own.
This departs from the AHB-Lite habit of a high HREADYOUT in reset, because no port of the block may
accept a transfer while the logic behind it is in reset. Traffic goes on, and the ring keeps its copy of
the configuration until the register block sends its reset values, once it leaves reset. Its minimum
length is 4 ``fab_clk`` cycles.

``trst_n`` resets the TAP controller to Test-Logic-Reset with IDCODE selected, whether or not ``tck``
runs. A running MBIST session goes on, and its result can be read after the reset. ``trst_n`` within 3
``ring_clk`` cycles of the ``tck`` edge that leaves Update-DR may cancel that start, and the session then
does not run. Its minimum length is 10 ns.

Each reset is synchronized into the other domains, and both halves of each crossing are held in reset
while either side is, each from the second edge of its own clock after the pin falls. An access in the first cycle after a reset ends is served normally: the engine ports
accept a transfer in the first cycle in which ``tready`` is 1, and the AHB slave answers an access in the
first ``fab_clk`` cycle after ``fab_rst_n`` is released once its wait states end.

Register block
--------------

Word accesses only (``ahb_hsize`` 2, ``ahb_haddr[1:0]`` 0). Other sizes and unmapped addresses end with an
ERROR response. Writes to read-only registers are ignored with an OKAY response. SEQ and NONSEQ
transfers are served alike, and IDLE and BUSY get a zero-wait OKAY, so only ``ahb_htrans[1]`` is read.
Write data outside a register's fields is ignored. Bits outside a register's fields read 0, and no
writable field lies above bit 7. Fabric registers answer with no wait state. Ring-domain registers (from
0x100) answer after the read crosses into the ring domain and back, in at most 16 ``fab_clk`` cycles, from
the address phase to the end of the data phase.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4B_5202
     - block identifier and revision (0x4D4B_5201 in Releases 1.0 and 1.1)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``COUNT_ENABLE``; [1] ``COUNT_CLEAR``, write 1 to clear every counter, reads 0
   * - 0x008
     - ``AGE_LIMIT``
     - RW
     - 32
     - [7:0] cycles after ingress at which a record is aged
   * - 0x00C
     - ``CLASS2_FILL``
     - RW
     - 64
     - [7:0] fill at which a stop's class becomes 2
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - [0] ``RING_RESET``, ring domain in reset; [1] ``CONFIG_BUSY``, 1 from a configuration write or a
       reset of either domain until the ring domain has taken the last value; [2] ``MBIST_BUSY``
   * - 0x100 + 16 s
     - ``DELIVERED`` s
     - RO, ring
     - 0
     - records delivered to engine s
   * - 0x104 + 16 s
     - ``SPILLED`` s
     - RO, ring
     - 0
     - records spilled by stop s
   * - 0x108 + 16 s
     - ``REFILLED`` s
     - RO, ring
     - 0
     - records refilled into stop s
   * - 0x10C + 16 s
     - ``STOP_STATE`` s
     - RO, ring
     - 0
     - [7:0] fill; [9:8] class; [16] starving; [17] draining

Counters are 32 bits, wrap, and count only while ``COUNT_ENABLE`` is 1. At ``CLASS2_FILL`` 0 every stop is
at class 2 and only aged records are inserted. The throughput figures hold for 1 to 255.

TAP and memory BIST
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Update-IR loads the instruction,
Capture-IR loads 0b0001, and Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x24D5_2001 (version 2, part 0x4D52, manufacturer field 0x000 to be set at integration).
       Releases 1.0 and 1.1 read 0x14D5_2001 (version 1).
   * - ``MBIST_CTRL``
     - 0b1000
     - 1 bit, captures 0. A session starts at the rising edge of ``tck`` that leaves Update-DR with 1, and
       0 does nothing
   * - ``MBIST_STATUS``
     - 0b1001
     - 74 bits, captured in Capture-DR, bit 0 shifted out first
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

In ``monkfish_ring``, ``MBIST_STATUS`` holds [0] busy, [1] done, [9:2] pass flag of macros 7 to 0, and at
[10 + 8 m +: 8] the first failing address of macro m, 0 for a macro that passes. Macro 2b holds record bits 127:0 of bank b, and
macro 2b+1 bits 255:128. Bank b serves upper stop b in rows 0 to 127 and lower stop 7-b in rows 128 to 255.

A session runs March C- (10 operations per address, 2,560 per macro) on all eight macros at once at ring
speed, with solid all-zero and all-one backgrounds. It holds the tiles and bank controllers in reset from
its start to its end, so every queued record is discarded, but a record on offer at ``eng<e>_out`` stays
offered until the engine takes it. A session holds the engine ports idle for 2,577 ``ring_clk`` cycles,
but for such a record. A start while a session runs, or while the
ring is in reset, is ignored. A ring reset ends a session, clears done and leaves busy 0.
``MBIST_STATUS`` follows the sequencer within about 4 ``tck`` cycles, so a poll waits for busy 0 and done
1. Started through the TAP at 50 MHz, a whole session with its status read takes about 4,900
``ring_clk`` cycles (the plan derives the figure).

Wide-memory derivative
----------------------

``monkfish_ring_wide`` holds each bank's records whole in one ``fakeram7_256x256`` (256 words of 256 bits)
in place of two ``fakeram_256x128``. Macro m is bank m, instance ``u_bank<m>.u_sram.u_macro``, and serves
upper stop m in rows 0 to 127 and lower stop 7 - m in rows 128 to 255. One macro is enabled for each
access.

The following are the same as in ``monkfish_ring``: every port and pin name, the records, the ring stop
rules, the queue of 128 records per stop and its rows, the arbiter, the spill credits, the refill stages
and their bound of 6 cycles, the resets and their minimum lengths, the register map but for ``ID``, the
TAP's instructions with their codes, and the MBIST session (March C-, 2,560 operations per macro, all macros at
once) with its behaviour on a second start, a ring reset and ``trst_n``. The ring clock is 0.943 ns only.

.. list-table::
   :header-rows: 1

   * - item
     - ``monkfish_ring``
     - ``monkfish_ring_wide``
   * - ``ID`` (0x000)
     - 0x4D4B_5202
     - 0x4D4B_5701
   * - TAP IDCODE
     - 0x24D5_2001
     - 0x14D5_7001 (version 1, part 0x4D57, manufacturer field 0x000 as in ``monkfish_ring``)
   * - macros
     - 8, two a bank, each with half of the record
     - 4, one a bank, each with whole records
   * - ``MBIST_STATUS``
     - 74 bits
     - 38 bits, below

``MBIST_STATUS`` of ``monkfish_ring_wide``, captured in Capture-DR and shifted out bit 0 first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - busy
   * - 1
     - done
   * - 2 + m (5:2)
     - pass flag of macro m, for m = 0 to 3
   * - 6 + 8 m to 13 + 8 m (37:6)
     - first failing address of macro m, 0 for a macro that passes

A pass flag covers all 256 bits of a word, so a failure is located to a bank and an address, not to a
half of the record. A session in which every macro passes ends with bits 5:0 at 0b111110. A status scan
takes 43 ``tck`` cycles, against 79 in ``monkfish_ring``. Polled as the final-netlist check does, a
session takes 3,860 ``ring_clk`` cycles from the Update-DR that starts it to the end of the scan that
finds it done (the plan derives the figure).

Tile ports
----------

``ring_tile`` has a parameter ``SLOT_DEPTH`` (slot-buffer entries, legal 4 to 7). Its default is 7, the
depth that comes nearest the planned tile size (the plan gives the figures). Every port is registered
inside the tile, except ``eng_out_tready`` (which drives the egress pop directly), the clock and the
resets. ``eng_in_tready`` and ``eng_out_tvalid`` leave registers. ``eng_in_tready`` is gated by
``ring_rst_early`` and ``eng_out_tvalid`` by ``eng_rst_early``, so that both fall as soon as the ring reset
asserts. An MBIST session drives ``ring_rst`` and ``ring_rst_early`` but not ``eng_rst_early``, so the
record on offer at ``eng_out`` stays until the engine takes it. The tile has no asynchronous input.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - meaning
   * - west
     - ``ring_in_slot``, ``ring_in_token``
     - in
     - 256, 16
     - slot from the upstream stop
   * - east
     - ``ring_out_slot``, ``ring_out_token``
     - out
     - 256, 16
     - slot to the downstream stop, from the link-out register
   * - north
     - ``eng_in_tdata``, ``eng_in_tvalid``, ``eng_in_tready``
     - in, in, out
     - 256, 1, 1
     - from the engine
   * - north
     - ``eng_out_tdata``, ``eng_out_tvalid``, ``eng_out_tready``
     - out, out, in
     - 256, 1, 1
     - to the engine
   * - south
     - ``spill_valid``, ``spill_data``
     - out
     - 1, 256
     - record to the stop's queue
   * - south
     - ``spill_credit``
     - in
     - 1
     - one-cycle pulse: a staged spill is written, and its credit returns
   * - south
     - ``refill_req``
     - out
     - 1
     - one-cycle pulse per record requested
   * - south
     - ``refill_valid``, ``refill_data``
     - in
     - 1, 256
     - refilled record, in request order
   * - south
     - ``cfg_age_limit``, ``cfg_class2_fill``
     - in
     - 8, 8
     - configuration from the register block's ring-domain copy
   * - south
     - ``stat_delivered``, ``stat_spilled``, ``stat_refilled``
     - out
     - 1 each
     - one-cycle event pulses for the counters
   * - south
     - ``stat_fill``, ``stat_class``, ``stat_starving``, ``stat_draining``
     - out
     - 8, 2, 1, 1
     - stop state; ``stat_starving`` is the starving state for the slot in the decision register, one cycle
       before that slot is on ``ring_out_slot``
   * - south
     - ``stop_id``
     - in
     - 3
     - stop number, tied at the top
   * - south
     - ``ring_clk``, ``ring_rst``, ``ring_rst_early``
     - in
     - 1 each
     - clock; synchronous reset, active high; the same reset one cycle earlier
   * - south
     - ``eng_rst_early``
     - in
     - 1
     - ``ring_rst_early`` of the ring reset alone, without the MBIST session; it clears the record on offer
       at ``eng_out``
   * - south
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 
     - scan chains of the tile; tile s takes block ``scan_in[4s+3:4s]`` through the top's segments
