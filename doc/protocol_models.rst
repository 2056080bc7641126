Protocol models
===============

The ring protocol is checked by two Murphi models in ``protocol/``, run by ``make model`` with the
model checker rumur. The message model follows records, slots, tokens and reservations around a
small ring. The pipeline model follows one stop's registers, cycle by cycle, together with the
bank that it shares with the stop across the spine. Both are cut to the smallest size at which
requests collide, and both run exhaustively within five minutes on two cores.

Both models write an idle field as undefined (the record of an empty slot, an unused queue entry,
a stop's own token field on its way back to it), so that states differing only there are one
state.

Message model
-------------

``protocol/ring_messages.m`` moves every slot one stop per cycle on a ring of 3 stops. Each stop
has one slot at its decision stage, so a revolution is 3 cycles against the real 24. The hold-off
is scaled with the ring: a stop lets the next 2 reserved slots pass (7 on the real ring, one per
other stop).

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - real ring
   * - stops, revolution
     - 3 stops, 3 cycles
     - 8 stops, 24 cycles
   * - waiting records per stop (slot buffer and injection-queue head)
     - 2
     - ``SLOT_DEPTH`` + 1
   * - egress entries, refills in flight
     - 1, 1
     - 4, 2
   * - queue rows, spill credits
     - 3, 2
     - 128, 2
   * - ``AGE_LIMIT``, hold-off
     - 2, 2
     - 32, 7
   * - class 2 and class 3 at a fill of
     - 1 and 2
     - ``CLASS2_FILL`` and 102
   * - spill to credit return, refill request to egress
     - 2 cycles, 2 cycles
     - see the pipeline model

A record carries its destination, the reserve bit and a ghost tag. An empty reserved slot carries
the freeing stop. The top is reduced to fixed delays, because the pipeline model covers its timing.
Every slot carries the class fields of the other stops, so tokens are up to a revolution old, as
on the real ring.

The model starts in one of four traffic scenarios and stays in it:

- free traffic: every stop sends to any other stop or to none, engines 1 and 2 may hold tready
  low in any cycle, and 5 records enter in all;
- the starvation pattern of the plan review (finding R4), scaled: stops 1 and 2 send to each other
  every cycle, so every slot that reaches stop 0 is occupied, and stop 0 sends anywhere;
- an engine stalled for good: engine 1 never takes a record, stops 0 and 2 send anywhere;
- neighbour traffic: every stop s sends to s+1 every cycle, and engine 1 stalls once, for 3
  cycles, at any time. The class thresholds are left out here, because a short stall on the real
  ring stays far below them, so the draining rule acts alone.

Stop 0's records can be tagged, two of one pair at most, and the tags are followed through every
buffer. The model checks:

- every tagged record is held exactly once until delivered, at its destination (no loss and no
  duplication);
- records of one pair arrive in order, unless one of them went round under rule 1;
- the fill never exceeds the queue, and the egress is never promised to more records than it holds;
- an eligible waiting record in the starvation pattern waits at most 20 cycles, the bound derived
  below (cycles in which it is eligible and not inserted);
- after the short stall, the stalled stop's fill returns to 0 within 17 cycles;
- from every state the ring can empty in free traffic, the live stops can deliver every record
  for them with engine 1 stalled, stop 0 can send its records in the starvation pattern, and the
  stalled stop can deliver directly again in neighbour traffic (liveness, which also rules out a
  deadlock);
- a refill that finds no egress room, a spill write into a full queue and a reserved slot that
  names no freeing stop are errors.

It leaves out: an engine addressing its own stop, the link-in and link-out stages, the real class-3
margin (one revolution plus staging), traffic beyond 5 records in the free scenario, more than 3
stops, engine stalls in the starvation pattern, and readiness changes of engine 0.

Pipeline model
--------------

``protocol/stop_pipeline.m`` holds the two stops of one bank (upper and lower) and the bank between
them, cycle by cycle. Each stop has its link-in and decision registers, writes its own class into
the token at link-out, and has the spill output register, the credit and written-record counters,
the refill request register, the refill register and an egress of 2 entries. The bank has a
request register and a read list per stop, a 2-entry staging FIFO per stop, 3 rows per stop with
a written flag each, write and read pointers, the arbiter and the single port. Only records for
the stop are modelled at link-in, 5 for each stop, and the engines take records in any cycle or
not.

Refill timing, counted from the cycle in which ``refill_req`` is high:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - tile ``refill_req``
   * - 1
     - bank request register
   * - 2 + w
     - the arbiter drives the macro (w is the wait for the port)
   * - 3 + w
     - the macro's output register, which is the top's read-data register, with ``refill_valid``
   * - 4 + w
     - tile refill register, which feeds the delivery leg

A spill decided in cycle d is on ``spill_valid`` in d+1, in the staging FIFO in d+2, written in d+2
at the earliest, and its ``spill_credit`` pulse is high in d+3. The credit and written-record
counters take the pulse directly, so the record can be requested in d+4.

The model checks:

- every refill reaches the refill register within 6 cycles of its request (w at most 2);
- no read finds an unwritten row, and no write finds an unread row (review finding R1);
- the staging FIFO never overflows and no credit arrives without a spill outstanding;
- a direct consume and a refill never need the delivery leg in the same cycle, so the stop
  delivers in arrival order;
- the fill equals the records in the spill register, the staging FIFO, the rows and in flight, and
  the credits equal those not yet written (no loss and no duplication);
- from every state the queue can empty (liveness).

It leaves out the ring beyond one stop (records for other stops, insertion and tokens of other
stops), more than 5 records per stop, and the MBIST and reset paths.

We made each check fail once on a bad input, by editing a copy of the model:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - a record counted refillable when spilled, as in the plan's first revision
     - read of an unwritten row
   * - a read-data flop after the macro's output register (latency 5 + w)
     - refill later than 6 cycles
   * - the fill decremented when the refill register loads
     - consume and refill meet on the delivery leg
   * - message model, ``WAIT_BOUND`` 16
     - eligible wait bound fails (the largest wait is 18)
   * - message model, draining rule removed
     - the stalled stop never returns to a fill of 0

Decisions
---------

These choices were open in the plan and are fixed by the models.

- A free slot is one that arrived empty and unreserved, whose unmarked record was just consumed,
  or whose reservation the freeing stop has just cleared (rule 8). A freed marked slot is not free
  to other records of the freeing stop, only to its aged one (rule 6).
- A record ages by one in every cycle from the cycle after ingress, including its cycles in the
  injection queue, and saturates at 255.
- The wait of a record counts the cycles in which it is eligible and not inserted. A cycle in
  which it is not eligible (an older record for the same destination, or a class that does not
  admit it) neither counts nor resets the count.
- A stop is starving also when the slot at its decision stage is reserved, or is a marked slot
  that it freed, and it is holding off.
- The hold-off counter is loaded with 7 when the stop takes a reserved slot or inserts into a
  marked slot that it freed. It counts down on every reserved slot that passes its decision stage
  untaken. A reservation cleared under rule 8 does not count.
- The class written at link-out comes from the fill as registered at the start of the cycle.
- The decision takes the egress room from the registered egress count, before the pop by
  ``eng_out_tready``, so that tready stays out of the 272-bit select. The message model takes the
  count after the pop, which only admits more direct consumes.
- The fill counts a refilled record until it enters the egress, so the refill register counts.
- The arbiter serves reads before writes. When both stops have a read waiting, the model lets a
  priority bit pick one and flip. Writes go only in a cycle without a read, with a second priority
  bit for a tie. A read then waits at most 2 cycles, so the refill bound of 6 holds with no margin.
  The RTL serves the upper stop first instead. With at most two reads in flight per stop that also
  waits at most 2 cycles, which the bank controller's own assertion checks in simulation; this model
  was not run with the fixed order.
- The macro's own output register is the top's read-data register. An extra register there makes
  the worst case 7 cycles.
- The spill-credit and written-record counters take ``spill_credit`` directly, as the registers
  that sample the port.

Wait bound
----------

While a stop starves,
every record passing the stop is marked, so within one revolution every slot comes back to it
either reserved or carrying a record of a stop that took a reserved or marked slot. A stop that
takes one lets the next H reserved slots pass, so each of the other stops takes at most one in
every H+1 that reach it, and the starving stop gets one within R (H+1) cycles, R being a
revolution. Each record ahead of it in its stop takes one such turn, and the ageing adds
``AGE_LIMIT``. With P waiting records per stop,

   W = AGE_LIMIT + P R (H + 1).

This is an argument, not a proof. The model confirms it at its own size, where W is 20
(2 + 2 x 3 x 3) and the largest wait found is 18. On the real ring P is not ``SLOT_DEPTH`` + 1, as
first taken, but ``SLOT_DEPTH`` + 4: a record at the tail of a full injection queue has up to
``SLOT_DEPTH`` + 3 older records for other destinations ahead of it. With R = 24 and H = 7, W is
32 + 11 x 24 x 8 = 2,144 cycles at ``SLOT_DEPTH`` 7 and ``AGE_LIMIT`` 32. Older records for the
record's own destination make it ineligible, and those cycles do not count. The bound assumes that the destinations of the marked records
can take them, so it does not hold while a destination has no spill credit or is at class 3.

We give no closed bound for the return to direct delivery after a short stall. The model finds 17
cycles for a 3-cycle stall on its 3-stop ring, and the testbench measures the real case.

Findings
--------

- With the fill read as the plan's text has it ("whose refill has not yet reached the stop"), a
  record can reach the decision stage with the fill at 0 while the last refill sits in the refill
  register, and both need the delivery leg in one cycle. The pipeline model found this, and it
  passes once the refill register counts in the fill. The traffic case
  ``tests/cases/refill_register_fill.txt`` exercises it on the full ring.
- A spill credit is away for at least 4 cycles in the pipeline above, so a stop spills at most 2
  records in 4 cycles. While its fill is above 0 and records for it arrive every cycle, about half
  of them go round under rule 1, and such records may arrive out of order. The draining rule
  stops new records for the stop once its class reaches the senders. This is derived from the
  pipeline timing and not checked by a model.
- The class-3 condition reads "fill is 102 or more (fewer than 26 of 128 entries free)", but a fill
  of 102 leaves 26 entries free. The model uses the fill form.
- The wait bound holds in the starvation pattern, and the draining rule is needed and sufficient
  for the neighbour-traffic stall in the model. Neither model found a lost or duplicated record or
  a deadlock.

Traffic cases
-------------

The patterns go to the testbench as cases in ``tests/cases``, generated by
``protocol/traffic_cases.py``:

.. list-table::
   :header-rows: 1

   * - case
     - pattern
   * - ``r4_starvation``
     - streams 1 to 2 and so on to 7 to 1; engine 0 sends 4 records to stop 4; wait at most 1,376
   * - ``neighbour_stall``
     - every stop s sends to s+1; engine 4 holds tready low for 10 cycles
   * - ``engine_stalled``
     - engine 2 never ready; the others send to every other stop in turn
   * - ``refill_register_fill``
     - every stop s sends to s+1; engine 3 stalls 2 of every 9 cycles

Wide-memory derivative
----------------------

The pipeline model covers ``monkfish_ring_wide`` as it stands, and we did not run it again. The model
holds a bank as one port that makes one access per cycle, with rows and written flags, and never splits a
record. The standard block already drives its two macros as one port, with one address, enable and write
for both. The derivative's single macro is that same port.

- Its bank controller is the standard's RTL. The parameter changes only the macro instances behind the
  port and the MBIST compare, so the request register, arbiter, staging FIFO, pointers, read-data
  register, credits and rows are the standard's. The model holds them as above, its arbiter with a
  priority bit where the RTL serves the upper stop first (Decisions).
- ``fakeram7_256x256`` reads in the same way as ``fakeram_256x128``. Its Liberty view gives the same
  clock-to-output time (218 ps) and the same 50 ps of setup and hold on every input, and the read data
  is taken by the same register a cycle later. No stage of the refill timing above moves, and the bound
  of 6 cycles stands.
- What the derivative changes (the compare width, the number of pass flags and the status length) lies
  in the MBIST path, which the model leaves out. The testbench's MBIST runs with a stuck cell cover it,
  and they have not yet been run on the derivative.

The message model reduces the top to fixed delays and does not see the macros at all.

Runs
----

From the ``make model`` output (rumur 2025.02.02, 2 threads):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``ring_messages``
     - 498,203
     - 4,293,721
     - 170 s
     - no error
   * - ``stop_pipeline``
     - 1,642,070
     - 9,993,424
     - 149 s
     - no error

The times are the exploration times that the checkers print. The liveness pass comes after them,
and the whole ``make model`` run, compilation included, took 5 minutes 27 seconds.
