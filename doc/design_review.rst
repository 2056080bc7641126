Monkfish-RING design review
===========================

Each row is a fault of the plan, shown by working one concrete case through it. The Monkfish-RING plan
and the Monkfish-RING interface carry every fix. No target was relaxed. Rows R1 to R12 come from the
first revision of the plan, and rows C1 to C3 from the reserve and spill rules of the second, where the
cases were worked on paper and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stop 2 spills a record and asks for it back while stop 5 has two reads queued in the same bank.
       Reads go before writes, so the read finds the row unwritten, and the record is lost or
       duplicated.
     - high
     - A spill credit returns only when the write is done, and only then is the record refillable. At
       most two refills are in flight per stop, and a refill lands within 6 cycles.
     - pipeline protocol model; bench run ``bank_collision`` with the 6-cycle assertion
   * - R2
     - With ``eng_out_tready`` registered, the tile sees a transfer a cycle late and either drops or
       repeats a record, or halves the egress rate.
     - high
     - ``eng_out_tready`` drives the egress pop and output load directly, with about 500 ps inside the
       tile.
     - bench run ``random_tready``; the tile's port budget in sign-off timing
   * - R3
     - A fabric reset alone changes the ring's copy of the configuration by the parity of earlier
       writes, a ring reset leaves AHB reads of ring registers hanging, and a tile accepts and drops a
       beat in its first reset cycle.
     - high
     - Each reset is synchronized into the other domains, both halves of a handshake are reset
       together, configuration is resent, ring registers answer ERROR during a ring reset, and
       ``ring_rst_early`` drops ``tready``.
     - bench run ``reset``
   * - R4
     - Streams 6 to 7, 7 to 1, 1 to 2 and so on keep every slot at stop 0 full. Displacing records into
       stop 0's queue adds no capacity, so engine 0 is blocked for good with 130 records stranded.
     - high
     - A starving stop marks passing records, and their destinations free the slots as reserved
       (ring stop rules 5 to 8). Displacement is dropped.
     - message model; bench run ``starve_ring`` against the waiting bound
   * - R5
     - Engine 0 stalls, six records for it fill the slot buffer, and the injection-queue head for
       engine 6 never ages, so it waits as long as upstream traffic lasts.
     - high
     - Records age from ingress, and an aged head may take a reserved slot. Beyond ``SLOT_DEPTH`` such
       records the ingress stalls, as designed back-pressure.
     - message model; bench run ``blocked_engine``
   * - R6
     - MBIST started with 10 records queued at stop 2 rewrites the rows while the pointers still count
       10, so records vanish or false ones appear at stop 7.
     - high
     - The session holds the tiles and bank controllers in reset and ends through that reset, so the
       queues are discarded.
     - bench run ``mbist_traffic``
   * - R7
     - One tree balanced at its sinks clocks the top's registers about 300 ps before the tile flops, so
       about 2,100 refill bits need 100 ps of hold padding each.
     - high
     - The tree is balanced at the flops, and a delay trunk brings the top's registers and macro clock
       pins to the tile flops' arrival.
     - flat timing; hold-buffer area check
   * - R8
     - TRST with TCK held low leaves a synchronously reset TAP in its power-up state, and TDO has no
       enable.
     - medium
     - The ``tck`` registers use asynchronous-reset flops on ``trst_n``, and ``tap_tdo_en`` is added.
     - bench run ``trst``
   * - R9
     - Refills re-entered the ring without a class check, so a stalled engine's records circulated and
       took about 40% of every link.
     - medium
     - Only a stop's own records are spilled, and refills enter its delivery leg.
     - bench run ``stall_one``
   * - R10
     - No workload reached one record per cycle, because uniform traffic is bounded at 0.25.
     - medium
     - Neighbour traffic is the sustained workload, and the plan bounds each pattern.
     - bench run ``neighbour`` at ``SLOT_DEPTH`` 6, 4 and 7 (``FIGURE throughput_pct`` at least 99)
   * - R11
     - At 63 x 95 um, 5,400 scan flops leave 0.079 um2 for each other cell, less than a NAND2x1, so the
       tile starts near 70% instead of 58%.
     - medium
     - The tile is sized from the first synthesized area at 58%, now 70.20 x 105.30 um by estimate.
     - floorplan check script; the README's size table
   * - R12
     - The 272 turn wires cannot cross a tile and need about 7.5 um of M5 and M7 beside it, and the
       280 x 300 um outline was below its own sum.
     - medium
     - Turn channels of 12 um outside the end columns, west macro MY and east macro R0, outline 334.7 x
       331.0 um.
     - global route of the top with no overflow; floorplan check script
   * - C1
     - Neighbour traffic with engine 4 stalled for ten cycles. Stop 4 must spill every arrival until
       its queue is empty, but each arrival is spilled before the record ahead of it is read back, so
       the queue never empties. Reads go first, so the fill and class stay low and no source slows
       down. Each record costs the bank a write and a read, which holds stop 4 to 0.5 records per
       cycle, or 0.25 if stop 3 spills too, with no way back.
     - high
     - The draining rule: class 3 from the first delivery while the fill is above 0, until it is 0.
     - bench run ``short_stall`` on its tests/cases pattern
   * - C2
     - Reserved slots were never released, so after congestion all 24 slots could stay reserved, and
       with ``AGE_LIMIT`` 64 each stop sent about 10 records per 64 cycles.
     - high
     - The inserting stop clears the reserve bit, and a freed reserved slot carries its freeing stop's
       number and is released when it comes back untaken (ring stop rules 6 and 8).
     - bench run ``reserve_release`` on its tests/cases pattern
   * - C3
     - Engines 1 to 7 send to stop 0 with ``AGE_LIMIT`` 32. Reserved slots go to the first aged stop,
       so stops 1 to 3 take 94% of them, stops 5 to 7 get none, and stop 0 cannot send.
     - high
     - The freeing stop may use a marked slot for its own aged record, and a stop that takes a
       reserved slot lets the next seven pass (ring stop rules 6 and 7).
     - bench run ``reserve_fairness`` on its tests/cases pattern, against the waiting bound

A high fault loses or corrupts records, breaks a port protocol, blocks a stop or misses a sign-off
target. A medium fault costs throughput, area or test access without losing data.

The covering runs are planned, and none had been run when this table was written. Their results go into
runs/, and a run that fails stays listed there as a miss.

The waiting bound in the plan was derived by hand and assumes that a record is consumed on its first
arrival at its destination. It is checked by the message model at its small size and measured in every
bench run. A record that passes its destination for want of a spill credit is not covered by it.
