Monkfish-RING design review
===========================

Each row is a fault of the plan, shown by working one concrete case through it. The Monkfish-RING plan
and the Monkfish-RING interface carry every fix. No target was relaxed. Rows R1 to R12 come from the
first revision of the plan, and rows C1 to C3 from the reserve and spill rules of the second, where the
cases were worked on paper. Rows D1 to D4 were found since by the testbench, the protocol models and the
first placements, and each names the run that found it. Rows E1 to E8 come from the review of Release
1.3's clock and scan changes (the tile clock aim, the tile's tree cells and the tile chains stitched
along the tree), worked on the plan alone. Rows W1 to W3 come from the review of the wide-memory
derivative ``monkfish_ring_wide`` of Release 1.5, worked on the plan alone, and rows W4 and W5 from a
review of the RTL that brought it in. Their covering runs are on the development build of Release 1.5;
the release run of the five configurations is still to come.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 27 31

   * - 
     - failing case
     - severity
     - fix
     - covered by, and its state
   * - R1
     - Stop 2 spills a record and asks for it back while stop 5 has two reads queued in the same bank.
       Reads go before writes, so the read finds the row unwritten, and the record is lost or
       duplicated.
     - high
     - A spill credit returns only when the write is done, and only then is the record refillable. At
       most two refills are in flight per stop, and a refill lands within 6 cycles.
     - Pipeline model (``make model``, model-1): no error. ``bank_collision``: failed in bench-1 on the
       first plan's rate of 2.5 cycles per record. Against the interface's 2 records in 6 cycles it
       passes, at 3.02 cycles per record for the pair and 3.00 for the lone stop (bench-2), and it
       passes in signoff-top-4.
   * - R2
     - With ``eng_out_tready`` registered, the tile sees a transfer a cycle late and either drops or
       repeats a record, or halves the egress rate.
     - high
     - ``eng_out_tready`` drives the egress pop and output load directly, with 493 ps inside the
       tile.
     - ``random_tready`` with seeds 1 and 2: pass (bench-1, signoff-top-4). Tile port budgets: sign-off
       timing passes in every mode at SS and FF, +47.8 ps setup (signoff-3). Flat timing through both
       levels: +48.1 ps setup at SS, worst on ``eng3_in_tdata`` into tile 3 (flat-2).
   * - R3
     - A fabric reset alone changes the ring's copy of the configuration by the parity of earlier
       writes, a ring reset leaves AHB reads of ring registers hanging, and a tile accepts and drops a
       beat in its first reset cycle.
     - high
     - Each reset is synchronized into the other domains, both halves of a handshake are reset
       together, configuration is resent, ring registers answer ERROR during a ring reset, and
       ``ring_rst_early`` drops ``tready``.
     - ``reset``: failed in bench-1, because the bench expected ``ahb_hreadyout`` high in the fabric
       reset. The interface now holds it low, the bench follows, and the run passes (bench-2,
       signoff-top-4). ``reset_sweep``: pass at 136 reset positions (bench-1), and in signoff-top-4.
       ``registers``: pass (bench-1, signoff-top-4).
   * - R4
     - Streams 6 to 7, 7 to 1, 1 to 2 and so on keep every slot at stop 0 full. Displacing records into
       stop 0's queue adds no capacity, so engine 0 is blocked for good with 130 records stranded.
     - high
     - A starving stop marks passing records, and their destinations free the slots as reserved
       (ring stop rules 5 to 8). Displacement is dropped.
     - Message model (model-1): no error, largest wait 18 against its bound of 20. ``starve_ring``:
       pass, a lone record waited 56 cycles (bench-1). It failed in bench-2 on a bound that the bench
       had taken wrongly, and passes again in signoff-top-4. ``cases``: the R4 case waited at most 101
       cycles (bench-1), pass in signoff-top-4.
   * - R5
     - Engine 0 stalls, six records for it fill the slot buffer, and the injection-queue head for
       engine 6 never ages, so it waits as long as upstream traffic lasts.
     - high
     - Records age from ingress, and an aged head may take a reserved slot. Beyond ``SLOT_DEPTH`` such
       records the ingress stalls, as designed back-pressure.
     - Message model (model-1): no error with an engine stalled for good. ``blocked_engine``: pass,
       stop 3 at class 3 with a fill of 104 and 11 records held at stop 2 (bench-1), and pass in
       signoff-top-4.
   * - R6
     - MBIST started with 10 records queued at stop 2 rewrites the rows while the pointers still count
       10, so records vanish or false ones appear at stop 7.
     - high
     - The session holds the tiles and bank controllers in reset and ends through that reset, so the
       queues are discarded.
     - ``mbist_traffic``: pass, ports held for 2,624 cycles, every macro passing, 4,841 cycles with the
       status read (bench-1), and pass in signoff-top-4. On the final netlist, without traffic, MBIST
       through the TAP took 5,239 cycles with every macro passing (checks-1). Gate-level simulation in
       sign-off: ``synth/test=mbist_traffic`` and ``final/test=mbist_traffic`` pass from three random
       starts and from all ones at both levels, the block's with the lower four macros failing
       (signoff-4, signoff-top-5, release-2, and signoff-5 and signoff-top-6). Each level runs its own netlist with the other level in
       RTL, so MBIST under traffic has not run on the netlists of both levels together.
   * - R7
     - One tree balanced at its sinks clocks the top's registers about 300 ps before the tile flops, so
       about 2,100 refill bits need 100 ps of hold padding each.
     - high
     - The tree is balanced at the flops, and a delay trunk brings the top's registers and macro clock
       pins to the tile flops' arrival.
     - Flat timing on the signed-off levels (flat-2): skew between flops 49.6 ps at SS and 42.4 ps at
       FF, hold across the tile pins +84.1 ps at SS and +30.9 ps at FF, the macro clock pins 30.9 to
       73.9 ps ahead of the mean flop. Hold buffers 2.83% of the block's own cell area (checks-1).
   * - R8
     - TRST with TCK held low leaves a synchronously reset TAP in its power-up state, and TDO has no
       enable.
     - medium
     - The ``tck`` registers use asynchronous-reset flops on ``trst_n``, and ``tap_tdo_en`` is added.
     - ``trst``: pass (bench-1, signoff-top-4).
   * - R9
     - Refills re-entered the ring without a class check, so a stalled engine's records circulated and
       took about 40% of every link.
     - medium
     - Only a stop's own records are spilled, and refills enter its delivery leg.
     - ``blocked_engine``, its ``stall_one`` phase: pass, neighbour streams at 100% during the
       2,000-cycle stall of engine 5, its backlog drained in 395 cycles (bench-1), and pass in
       signoff-top-4.
   * - R10
     - No workload reached one record per cycle, because uniform traffic is bounded at 0.25.
     - medium
     - Neighbour traffic is the sustained workload, and the plan bounds each pattern.
     - ``workload``: pass, ``throughput_pct`` 100.00 at ``SLOT_DEPTH`` 6 (bench-1) and 100% at the
       default of 7 (signoff-top-4). Throughput check on the frozen RTL: 100.00% at ``SLOT_DEPTH`` 4, 5,
       6 and 7 (throughput-1), and ``make signoff`` runs all four.
   * - R11
     - At 63 x 95 um, 5,400 scan flops leave 0.079 um2 for each other cell, less than a NAND2x1, so the
       tile starts near 70% instead of 58%.
     - medium
     - The tile is sized from its synthesized area at 58%. Sized before scan it still ended at 70.7%
       (tile-place-1), so each flop now counts at its scan twin's area, and the core is 54.810 x
       82.350 um.
     - place-2: 57.9% at the floorplan and 59.8% after placement. Floorplan check script: passes on the
       placed tile and block in CI (ci-1, ci-2, ci-3).
   * - R12
     - The 272 turn wires cannot cross a tile and need about 7.5 um of M5 and M7 beside it, and the
       280 x 300 um outline was below its own sum.
     - medium
     - Turn channels of 12 um outside the end columns, west macro MY and east macro R0. With the real
       tile and the engine port buffers' edge bands the outline is 281.880 x 297.540 um (top-route-3).
     - The block routes with no overflow and no router violation (top-route-3), and passes sign-off
       with DRC, LVS and timing in every mode (signoff-top-4). Flat timing: hold across the tile pins
       +30.9 ps at FF, on the link from tile 5 to tile 6 (flat-2). The floorplan check script passes on
       the placed block (ci-1, ci-2, ci-3).
   * - C1
     - Neighbour traffic with engine 4 stalled for ten cycles. Stop 4 must spill every arrival until
       its queue is empty, but each arrival is spilled before the record ahead of it is read back, so
       the queue never empties. Reads go first, so the fill and class stay low and no source slows
       down. Each record costs the bank a write and a read, which holds stop 4 to 0.5 records per
       cycle, or 0.25 if stop 3 spills too, with no way back.
     - high
     - The draining rule: class 3 from the first delivery while the fill is above 0, until it is 0.
     - Message model (model-1): the fill returns to 0 within 17 cycles, and never without the draining
       rule. ``workload``, its ``short_stall`` phase: pass at 100.00% (bench-1, signoff-top-4).
       ``cases``, ``neighbour_stall``: pass (bench-1, signoff-top-4).
   * - C2
     - Reserved slots were never released, so after congestion all 24 slots could stay reserved, and
       with ``AGE_LIMIT`` 64 each stop sent about 10 records per 64 cycles.
     - high
     - The inserting stop clears the reserve bit, and a freed reserved slot carries its freeing stop's
       number and is released when it comes back untaken (ring stop rules 6 and 8).
     - Message model (model-1): no error. ``starve_ring``, its ``reserve_release`` phase: pass,
       neighbour traffic back at 100% (bench-1), and pass in signoff-top-4.
   * - C3
     - Engines 1 to 7 send to stop 0 with ``AGE_LIMIT`` 32. Reserved slots go to the first aged stop,
       so stops 1 to 3 take 94% of them, stops 5 to 7 get none, and stop 0 cannot send.
     - high
     - The freeing stop may use a marked slot for its own aged record, and a stop that takes a
       reserved slot lets the next seven pass (ring stop rules 6 and 7).
     - ``starve_ring``, its ``reserve_fairness`` phase: pass, waits at most 254 cycles, stops 2 to 7
       sending at 8.25 to 4.25% (bench-1), and pass in signoff-top-4.
   * - D1
     - The ring reset reached the tiles through three clocked distribution stages with no reset of
       their own, so the tiles ran from their power-up state until it arrived, with ready outputs that
       could be 1 while ``ring_rst_n`` was low (bench-1).
     - high
     - The distribution stages assert with the reset synchronizer, without a clock, and release one
       cycle apart. The tile gates ``eng_in_tready`` with ``ring_rst_early`` and ``eng_out_tvalid`` with
       ``eng_rst_early``, its copy without the MBIST hold.
     - Every testbench run with the design's assertions on, ``reset`` and ``reset_sweep`` among them:
       all twelve pass from an all-zero start (signoff-top-4, and again in release-1 and ci-3).
       Gate-level simulation in sign-off: all twelve pass on the synthesized and final netlists of both levels from
       three random starts and from all ones, ``synth/test=reset``, ``final/test=reset``,
       ``synth/test=reset_sweep`` and ``final/test=reset_sweep`` among them (24 of 24 items at each
       level in signoff-4, signoff-top-5 and release-2, and in signoff-5 and signoff-top-6 with the spares
       in). On the RTL, ``make bench`` passes all twelve
       from random starts of seeds 1, 2 and 3 and from all ones (draws-2), outside sign-off and CI.
       Four-state reset simulation of the final netlist: no control output unknown (checks-1). Sign-off's
       bench check on the RTL still starts from zeros only, and the gate-level runs start in two states.
   * - D2
     - With the fill counted only until a refill reached the stop, a record could reach the decision
       stage with fill 0 while the last refill sat in the refill register, and both needed the
       delivery leg in one cycle (pipeline model).
     - high
     - The refill register counts in the fill.
     - Pipeline model (model-1): no error, and the old count fails. ``cases``,
       ``refill_register_fill``: pass (bench-1, signoff-top-4).
   * - D3
     - The lower row is turned, so a pin at u lands at x + W - u. With the kit's stock track offsets
       the two layers of one edge could not both meet the block's tracks, and the macro placer refused
       the tiles (top-place-1).
     - high
     - One track set for both levels, with M5 at an x offset of 0.015 um and M6 at a y offset of
       0.020 um.
     - top-place-1: after the fix the placer put every tile on the tracks. Both levels route with no
       router violation (tile-route-2, top-route-3) and pass DRC and LVS in sign-off (signoff-3,
       signoff-top-4).
   * - D4
     - ``STATUS.RING_RESET`` was read straight from a reset synchronizer, and synthesis merged its
       test-mode bypass into the read multiplexer, where case analysis could not cut it. A path ran
       from ``fab_rst_n`` through 6 gates to ``ahb_hrdata[0]`` with -554.2 ps (top-place-1).
     - high
     - ``STATUS.RING_RESET`` is read through a register.
     - place-2: the block has +63.7 ps in func and +543.6 ps in shift with ideal clocks. Sign-off
       timing passes in every mode at SS and FF, +31.8 ps setup and +10.3 ps hold (signoff-top-4).
   * - E1
     - Each tile is held within 10 ps of the block's own flops, so two tiles may lie 20 ps apart. The ring
       link budgets (353 + 167 + 393 + 30 ps) leave nothing for that, and the end turn from stop 3 to stop
       4 would miss setup at SS by 20 ps with stop 3 at +10 and stop 4 at -10 ps.
     - high
     - The plan says that the links must absorb the difference between tiles and that the block's
       sign-off and flat timing judge them with the tiles' actual arrivals. The final tiles lie +2.0 to
       +9.6 ps after the block's flops at SS and +1.3 to +4.1 ps at FF, 7.6 and 2.8 ps apart
       (block-trim-1).
     - Sign-off slack of the block, which times every link through the tiles' views at their pins'
       arrivals, and flat timing through both levels at SS and FF (``make check-flat-timing``), in
       signoff-top-8.
   * - E2
     - The engines are built to one latency, but the tiles now sit up to 10 ps off the block's flops. A
       tile at +10 ps would take 10 ps of the engine's setup at SS or hold at FF, unseen by a check that
       refers to the tile.
     - high
     - None needed in the checks: the block's port budgets count from the top's register nearest the
       mean arrival at each corner, and the block's timing adds each tile's actual clock arrival, so a
       late tile shows in the engine ports' slack. The integration notes give the reference and the
       tiles' offsets.
     - Sign-off sdc and slack of the block in every mode at SS and FF (signoff-top-8).
   * - E3
     - One adjustment per tile pin cannot meet the 3 ps aim at both SS and FF, since the tile's tree and
       the block's scale differently between corners.
     - medium
     - The stage aims at SS and FF together, keeps the trial nearest the aim at both, and stops when
       either corner lies more than 10 ps off. The final offsets are within 10 ps at both corners.
     - The tree stage's, global route stage's and recovery stage's offset lines and their bad inputs
       (``make top-cts-offset-bad top-recover-offset-bad``), block-recovery-1, block-trim-1.
   * - E4
     - If the SRAMs' 35 ps lead counted from a mean over every flop, moving the tiles 27 ps later would
       move the macro clocks too and cut their hold margin.
     - medium
     - None needed: the macros' aim counts from the top's own flops, which the tile aim does not move.
       The plan now says so.
     - Sign-off hold at FF into the SRAMs (signoff-top-8). The SRAM inputs take 878 hold buffers in the
       block (block-recovery-1).
   * - E5
     - The 10 ps window is judged on global routes alone, so a tile could leave it on the extracted
       wires and pass.
     - low
     - The recovery stage measures each tile on the extracted wires, trims the cells that serve that
       tile alone, and stops when a tile stays more than 10 ps off. The routes had moved tiles by up to
       13 ps (block-trim-1).
     - ``make top-recover-offset-bad`` and the recovery stage's offset lines (block-trim-1).
   * - E6
     - Resizing a leaf that drives two tiles' pins for one tile moves the other, and the result follows
       the order in which the pins are trimmed.
     - low
     - Every trim is followed by a measurement of all eight tiles, and the routed trim changes only cells
       that serve one tile alone.
     - The stages' offset lines of every tile after each pass (block-recovery-1, block-trim-1).
   * - E7
     - The requirements ask for placement-ordered chains, and the tile's chains now follow the clock
       tree.
     - low
     - The order stays one of placement: the tree's leaf clusters are clusters of placed flops, and the
       stitch takes the nearest branch and then the nearest flop. Lengths, ports and parity are
       unchanged.
     - ``make chains`` and the scan shift simulation of both levels' final netlists (signoff-top-8),
       tile-recovery-1.
   * - E8
     - The plan's opening says that no clock tree, routing or extraction has been run, while its clock
       paragraphs cite measured figures.
     - low
     - The opening now says that measured figures name their run and that a figure without one is a
       budget or an estimate.
     - The plan.
   * - W1
     - One RTL for both blocks edits the five top-level RTL files that were locked since Release 1.1, so
       CI's lock check fails. The revision patch of Release 1.2 matches the exact lines of ``ID_VALUE``
       and ``IDCODE_VALUE``. Changing them rejects the patch and neither block builds, and leaving them
       makes the shared RTL read 0x4D4B_5201, which a proof against the unpatched netlist would not
       notice. The locked testbench shifts 74 status bits and holds faults at ``u_sram_lo`` and
       ``u_sram_hi``.
     - high
     - rtl/ and tb/ are unlocked for this release. ``ID_VALUE`` and ``IDCODE_VALUE`` keep their lines,
       so the revision patches still apply (2 and 6 lines lower) and the standard reads 0x4D4B_5202 and
       0x24D5_2001. The derivative's codes are separate constants that ``WIDE_BANKS`` selects. The
       standard's macros stand in generate blocks named as their former wrappers, and synthesis of the
       new RTL gave a netlist equal byte for byte to Release 1.4's release build, a comparison not yet kept
       as a run record. The testbench's status length and fault paths follow the level.
     - equiv-release-1: both levels' netlists are equivalent and byte-equal to Release 1.4's, and the
       standard's layout rebuilds byte-equal to 1.4's. The testbench's MBIST runs on the derivative fault
       each macro in turn (``make bench-verilator-wide``, 20 runs) and, in sign-off's bench, all four and
       then bank 2 alone. To come: the four standard configurations at SIGNOFF PASS in the release run
       (the standard tile passed under the release bars on the development build).
   * - W2
     - The standard's limits count ``fakeram_256x128`` at 4 mW and nothing else, so each
       ``fakeram7_256x256`` would count 2.98 mW in place of 6.98 mW, 16 mW short in power and in the
       drop's load. The 10% derate of the SRAM's typical-only view names ``fakeram_256x128``, so on the
       derivative it matches nothing, and the 218 ps read would carry the cells' 5%, 11 ps optimistic.
     - medium
     - The derivative's own limits count ``fakeram7_256x256`` at 4 mW and are otherwise the standard
       grade's. Its mode constraints name their macro for the derate, and the ports' constraints stop
       with an error when the derate matches no library cell.
     - The derivative's power breakdown gives 6.981 mW a macro (wide-so-1), and ``make
       check-sram-derate-bad`` shows the standard's constraints stopping on the derivative's libraries.
   * - W3
     - Both macro views draw 2.98 mW, so four fewer macros save 4 x 6.98 = 27.92 mW and the derivative
       should draw about 115.8 mW. A goal that took off only the four 4 mW counts (127.76 mW) left
       11.9 mW unexplained, and a derivative whose spine power nearly doubled would have passed.
     - low
     - The power goal is 116.5 mW, which leaves 0.67 mW for the new bank wiring. We recomputed the
       macro figures from both Liberty views (Monkfish-RING plan, Wide-memory derivative).
     - The goal of 116.5 mW in the derivative's configuration passed at 115.71 mW (wide-hold-1), and
       wide-so-1 gives the breakdown by group beside the standard's. The hold buffers took 0.57 mW more
       than the standard's, most of the 0.67 mW.
   * - W4
     - The final-netlist MBIST check is written for the standard alone. Its testbench instantiates
       ``monkfish_ring``, scans 74 status bits and reads eight pass flags at 2 + m and addresses at
       10 + 8 m. Its judge wants eight macro lines, its bad input puts a stuck bit into
       ``fakeram_256x128`` at ``u_bank2.u_sram_hi.u_macro``, and its wrong-IDCODE case knows only the
       standard's two codes. On the derivative it does not elaborate. With the module name changed alone,
       bits 38 to 73 of each scan are the zeros shifted in from ``tap_tdi``, so a clean derivative reads
       macros 4 to 7 failing at address 0. The requirement's MBIST target cannot then be shown.
     - high
     - The check takes the level's top, status length (38), macro count (4) and address field (6 + 8 m),
       puts its stuck bit into ``fakeram7_256x256`` at ``u_bank2.u_sram.u_macro``, and knows
       0x14D5_7001. The hand-off's stuck-cell session names a macro from 0 to 3.
     - ``check-mbist-netlist`` on the derivative's final netlist: 3,860 cycles reading 0x14D5_7001, every
       macro passing, a stuck bit refused in macro 2 alone, and the standard's IDCODE refused.
   * - W5
     - The derivative's plan put its MBIST sequence at about 4,500 ring cycles from power-up, the
       standard's 5,239 less 36 TCK cycles of one shorter status scan. The 5,239 cycles count from the
       Update-DR that starts the session, not from power-up, and the check polls. The standard needs
       three scans of 79 TCK cycles, the derivative four of 43, so the count is 3,860 from the start and
       about 5,210 from power-up. Our own plan also gave the 5,239 cycles as counted from power-up.
     - low
     - The plan derives both counts from the check's sequence.
     - The derivative's MBIST netlist run gave 3,860 cycles (W4).

A high fault loses or corrupts records, breaks a port protocol, blocks a stop or misses a sign-off
target. A medium fault costs throughput, area or test access without losing data.

The states above come from the run records. The figures marked bench-1 are from the RTL as it stood
then, before the fixes of D1 and of the fabric reset's ``ahb_hreadyout``. A row that names
signoff-top-4 for a testbench run means that its whole sign-off ran all twelve runs of the bench on the
frozen RTL, with the design's assertions on, and passed them (bench, 17 of 17 items). release-1 and ci-3
passed the same bench again. The sign-off bench starts every flop of the RTL at 0, and its gate-level
check runs the same twelve runs on each level's netlists from three random starts and from all ones.

The waiting bound is the one that the protocol models note derives, ``AGE_LIMIT`` + (``SLOT_DEPTH`` + 4)
x 24 x 8 cycles, 2,144 at ``SLOT_DEPTH`` 7. It is an argument, confirmed by the message model at its
small size and measured in every bench run. A record that passes its destination for want of a spill
credit is not covered by it.
