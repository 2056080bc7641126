wide-route-1: the wide-memory derivative through routing and recovery
=====================================================================

The derivative of wide-place-1 went on through spares, clock tree, global route, detailed route and
recovery with the standard's settings, at 943 ps. Every stage converged. The ECO stage was not run, since
its hold margin for the derivative has not been measured (below). The figures are the flow's own, timed
at SS and FF together on extracted wires from the route stage on, with Release 1.4's routed tile.

The derivative was built twice from floorplan to recovery, the second time with the scripts and settings
as they now stand. Every DEF up to the global route was byte-equal between the two. The detailed routes
differed on a few nets (38 lines of the DEF), as the standard's did once (wide-place-1), and every figure
below was the same in both to the 0.1 ps.

Clock tree
----------

Each macro got its own clock buffer on the ungated register tree, within 13.2 ps of its aim (35 ps
ahead of the mean flop). The tiles' flops were brought within the stage's 15 ps of the block's own
flops.

============================  ===========================  ===========================
after recovery                derivative                   standard (release-8)
============================  ===========================  ===========================
insertion at SS, block flops  338.4 to 444.7 ps            332.5 to 429.7 ps
insertion at SS, tile flops   354.9 to 436.5 ps            336.2 to 418.7 ps
skew at the flops, SS / FF    57.7 / 43.7 ps               58.2 / 39.6 ps
tile offset, SS               +3.8 to +10.9 ps             -3.6 to +6.6 ps
tile offset, FF               -4.8 to +9.4 ps              +3.8 to +11.5 ps
============================  ===========================  ===========================

Insertion stays under 595 ps and skew under 100 ps at both corners. The insertion and skew inside a
tile are the unchanged tile's own. Against the 10 ps of ``tile_clock_limit``, the derivative has one tile
over, ``u_tile6`` at +10.9 ps at SS, and the standard two at FF.

Routing and timing
------------------

=====================================  ================  ==================
figure                                 derivative        standard (release-8)
=====================================  ================  ==================
global route overflow (gcell edges)    2                 66
detailed route violations, antennas    0, 0              0, 0
setup WNS at SS, func (ps)             +44.6 (943 ps)    +27.9 (833 ps)
setup WNS at SS, shift (ps)            +660.2            +497.9
hold WNS at FF (ps)                    +12.2             +9.8
hold buffers                           3,192, 269.7 um2  1,018, 80.7 um2
block's own cell area (um2)            6,078.8           6,093.3
SLVT cells                             0                 8
=====================================  ================  ==================

The own cell area is the cell area less the tiles and macros, and holds the hold buffers.

Worst path of each class on the recovered database, SS, mode func, extracted wires (the path-class
script with ``CLASS_STAGE=recover``):

=================  ==========  ======  ===========================================================
class              slack (ps)  levels  path
=================  ==========  ======  ===========================================================
counters           +44.6       18      ``u_ring_registers.spilled_q[1]`` to a statistics counter
mbist_compare      +88.0       16      ``u_bank0.expect_q[1]`` to ``u_bank0.fail_q``
engine_out         +96.7       8       ``reset_early_q[4]`` to ``eng4_out_tvalid``
spill_write        +105.0      13      ``u_bank1.staged_q[0]`` to ``u_bank1.u_sram.u_macro/wd_in[230]``
engine_in          +132.7      1       ``eng4_in_tdata[252]`` to ``u_tile4``
ring_link          +208.3      10      ``u_tile7/ring_out_slot[173]`` to ``u_tile0``
spill_to_bank      +268.7      11      ``u_tile4/spill_valid`` to ``u_bank3.staged_q[2]``
refill_to_tiles    +385.9      4       ``u_bank0.refill_data[187]`` to ``u_tile0/refill_data[187]``
refill_sram_read   +647.3      0       ``u_bank1.u_sram.u_macro/rd_out[137]`` to its read register
=================  ==========  ======  ===========================================================

Hold buffers
------------

The derivative has three times the standard's hold buffers. Traced to the endpoint that each buffer
delays: 1,481 are on the engine output ports (``eng*_out_tdata``), 697 at the macros' ``wd_in``, 516
at bank registers' D pins and 170 at ``u_tile6``'s ring inputs, against 278, 513, 5 and 0 in the
standard. They were added by the global-route stage's hold repair, when the tiles' flops at FF lay
8 to 15 ps before the block's own (all but ``u_tile2`` and ``u_tile6``), where the standard's lay after
them. A port budget counts from a block register, so a tile that is clocked early pulls its engine
outputs and its spill writes under hold, and ``u_tile6``, clocked 19 ps after ``u_tile5``, takes its
ring inputs early. The counts follow the offsets: ``u_tile0`` at -15.1 ps has 308 buffers on its
engine outputs, ``u_tile6`` at +6.9 ps none. Recovery then trimmed the offsets at FF to -4.8 to +9.4 ps
but removed no buffer.

The buffers are 0.5% of the cell area, under the 8% limit, but they switch with the engine data, and
the derivative's power goal leaves 0.66 mW for the banks' wiring, so the tree stage's aim at FF
should be looked at before the ECO stage and sign-off.

ECO hold margin
---------------

The ECO stage pads the ends under ``eco_hold_margin``: the hold goal of 12.1 ps, and the amount by which
sign-off reads the ports' hold below the router at FF, which on 1.4 was 2.9 ps and came from the two
timers' choice of the ports' reference register. The derivative's settings remove the standard's
16.0 ps, and its ECO stage stops with an error until a measured value is set.

Two ways of computing it without sign-off were tried and failed on 1.4's final database, where
sign-off's answer is known:

- In a session of the router at FF, sign-off's choice of register (the register nearest the mean of the
  midpoints of both clock edges' arrivals) picked ``u_bank2.write_ptr_q[9]``, 0.3 ps after the
  router's ``u_ring_registers.count_q[497]``, where sign-off itself chose a register 2.2 ps before it.
  On the derivative's recovered database the same measure read 0.05 ps.
- A session of the open timer on the DEF, with its own extraction, read the worst hold at FF as -5.0 ps
  on ``scan_in[15]``, where sign-off read +15.4 ps at FF.

The margin is to be measured as on 1.4: sign-off's timing check alone on the derivative's recovered
layout at FF, against a session of the router at FF alone on the same database.
