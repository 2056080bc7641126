block-recovery-1: the block's tree, hold buffers and setup for Release 1.3
==========================================================================

Release 1.3 lays the block out again on 1.2's function, from the revision tree, with 1.2's routed tile
views (``TOP_TILE_STAGE=final``). The final build is the folder ``/var/cache/monkfish/b13_block`` of
branch ``wip13-block``, made with::

    make TOP_TILE_STAGE=final TOOLS_THREADS=4 top-eco top-gds tree

The floorplan, pins, grid, bumps and routing layers are those of 1.2. The die and the pin section of
the floorplan and final DEF equal 1.2's (its base build and its final ECO database). The LEF
comparison of the hand-off was not run.

The tile clock offset
---------------------

The tree builder balances each tile as one sink, made early by its view's insertion. Where the tile
pins land against the block's flops follows the trunk, which turns with the placement (holdbuf-1). On
this netlist the built tree put the tiles 2 to 28 ps ahead of the block's flops at SS on global
routes. 1.2's own tree stage, timed the same way by the new check, had them up to 22.3 ps ahead at SS
and 13.0 ps at FF. Every path that a tile launches into the block lost that much hold slack, and the
engine inputs into the tiles lost setup at SS.

The tree stage now aims each tile pin 3 ps after the block's mean flop, at SS and FF together. A tile
pin can stay on its net with its leaf resized, or take a driver of its own on an ungated tree net
within 80 um, and BUFx2 delay cells can follow. The trials are timed on placement estimates, ranked
with the tile's own difference between estimates and global routes (up to 11 ps at SS), and the best
six are built and timed again on global routes. Two passes run after the tree and one after the
stage's repair, which moved a tile by 6 ps. The stage stops when a tile's flops lie more than 10 ps off
the block's own at either corner (``cts: tile flops off the block's own flops by more than 10.0 ps``).

Offsets of each tile's mean flop against the block's mean flop, in ps, SS / FF:

=======  =====================  =====================  ===================  ===================
tile     1.2, tree stage        1.3, tree as built     1.3, tree stage end  1.3, final,
         (global routes)        (global routes)        (global routes)      extracted
=======  =====================  =====================  ===================  ===================
u_tile0  -8.1 / +2.1            -27.9 / -8.8           -1.5 / +5.7          +3.5 / +7.7
u_tile1  -9.5 / +0.8            -19.3 / -6.1           -2.0 / +5.1          +3.0 / +7.2
u_tile2  -19.9 / -13.0          -3.9 / +0.6            -1.0 / -0.0          +7.3 / +5.8
u_tile3  -22.3 / -11.2          -2.0 / +2.3            -0.8 / +0.2          +7.6 / +6.0
u_tile4  -20.4 / -6.2           +0.1 / +4.7            +7.4 / +7.6          +8.9 / +7.2
u_tile5  -16.0 / -2.0           -6.3 / -1.2            +6.0 / +6.5          +8.1 / +6.6
u_tile6  -13.0 / +2.6           -26.9 / -8.2           -2.5 / +4.7          +3.9 / +7.8
u_tile7  -12.6 / +3.8           -20.7 / -3.1           -0.5 / +5.3          +2.4 / +6.1
=======  =====================  =====================  ===================  ===================

The first column is ``flow/top_cts_offset.tcl`` run on the clock tree database of 1.2's base build
(``/var/cache/monkfish/seed13/monkfish_ring``), which the check refuses. The others are the lines
``cts_tree:``, ``cts:`` and ``eco:`` of the stage logs. The global route stage gives the same offsets
within 2 ps. ``make top-cts-offset`` times the stage's database again and passes. ``make
top-cts-offset-bad`` gives the check a copy of the tile's SS and FF views with 30 ps more clock
insertion, and the check refuses it with the message above, as it must.

An aim of 0 ps was tried too (build ``/var/cache/monkfish/b13_block_B``). It ended with 2,685 hold
buffers (3.7% of own area), since the tiles launch more paths into the block than they capture, so
the aim stays at 3 ps.

Setup
-----

The worst setup paths are the engine inputs into the tiles (``eng7_in_tvalid`` to
``u_tile7/eng_in_tvalid`` at +28.2 ps in the first layout's sign-off). Each runs from the port through
its port buffer alone into the tile's own setup arc, and the port buffer is kept from repair, so no
repair could mend them. After the tree, the 31 engine inputs with under 60 ps of setup at SS get a
BUFx2 of the LVT flavour as their port buffer.

The routed ECO stage had cost 11 ps of setup (+34.7 ps before it, +23.1 ps after). One net broke the
slew limit on the extracted wires, ``test_mode``, which reaches every tile (416 ps against 320). That
set off the router's repair of limits, which then also buffered 2,700 nets (long wires and nets into
the tiles) that no limit asked for, among them the engine inputs. The recovery stage now splits a net
over the slew limit by quadrant of the die, each group behind a buffer at its centre fed by a second
buffer half way from the driver. With the centre buffers alone, sign-off read 365 ps at the farthest
one. The ECO stage then repairs hold alone when every pin is within its limits. A BUFx8 as the
``test_mode`` port buffer did not help (483 ps), since the wire dominates.

Recovery
--------

``flow/top_recover.tcl`` runs between routing and the ECO stage, on the extracted wires. It splits
the nets over the slew limit, sizes cells down or to a slower threshold where setup at SS keeps 40 ps
(``repair_timing -recover_power``), with the tree, port buffers, lockup latches and hold buffers kept,
legalizes, and routes the touched nets again inside an incremental session::

    recover: 1 nets over the slew limit split behind 8 buffers
    recover: 5558 cells resized, 0 removed
    recover: 0 violations after detailed routing
    recover: 0 max_slew violations after

It removed no buffer. The own cell area fell from 6,204.4 um2 in 1.2 to 5,766.0 um2 (41,205 cells, taps and fill left out).

Hold buffers
------------

The hold buffers fell from 3,260 (4.21% of the own cell area, 1.2) to 1,843 (2.57%). The
classes below come from ``make holdbuf-breakdown-block`` of branch ``wip13-records``, run in a scratch
worktree on each final database with its sign-off run's FF parasitics. For 1.3 it ran on the final
database before the second split buffers went in (sign-off run ``block_slack_2``), which holds the
same 1,843 hold buffers. Counts, with the share of own
cell area:

==========================  ================  ================
class                       1.2               1.3
==========================  ================  ================
tile engine outputs         1,990 (2.58%)     109 (0.14%)
into the SRAMs              617 (0.79%)       878 (1.25%)
tile spill outputs          305 (0.38%)       13 (0.02%)
scan shift                  225 (0.29%)       189 (0.26%)
scan ports                  59 (0.08%)        98 (0.15%)
tile status outputs         32 (0.04%)        9 (0.01%)
inside the block            24 (0.03%)        253 (0.38%)
reset inputs                5 (0.01%)         14 (0.02%)
lockup latches              3 (0.00%)         7 (0.01%)
tile engine inputs          0                 148 (0.19%)
tile spill inputs           0                 116 (0.15%)
AHB inputs, tile reset      0                 9 (0.01%)
total                       3,260 (4.21%)     1,843 (2.57%)
==========================  ================  ================

With the tiles at the block's mean flop, the tile outputs need 1,873 fewer buffers. The tiles'
engine and spill inputs now take 264, since the tiles sit a little after the block's flops. The
routed hold repair, which now runs alone, padded 776 ends where the router's repair had padded 167
in the first layout, most of them into the SRAMs and inside the block. The cause of the remaining
engine output buffers (the port reference that the two-corner stages choose, holdbuf-2) was not
changed.

Figures
-------

Sign-off subsets on the final database, ``signoff run signoff/monkfish_ring.toml --only
slack,electrical --out build/signoff/block_slack_3 -D build=build`` (slack in ps):

=======  ==============  =============  ==============  =============
mode     setup SS (1.2)  setup SS       hold FF (1.2)   hold FF
=======  ==============  =============  ==============  =============
func     +16.2           +35.5          +12.1           +14.2
shift    +606.4          +575.3         +12.1           +14.2
capture  +16.2           +35.5          +12.1           +14.2
mbist    +16.2           +35.5          +12.1           +14.2
=======  ==============  =============  ==============  =============

The worst setup end is now ``eng0_in_tvalid`` into ``u_tile0`` and the worst hold end a shift path
inside ``u_bank1``. Electrical passed in every mode and corner (25 of 25).

Flat timing of the block with its eight tiles (``make check-flat-timing CHECK_FLAT_JOBS=2
FLAT_TILE_RUN=/var/cache/monkfish/release4_build/signoff/ring_tile
FLAT_TOP_RUN=build/signoff/block_slack_3``) passed in every mode at SS and FF: insertion at most 405.3 ps
at SS (limit 595 ps), skew 39.3 ps at the flops and 68.1 ps over every sink at SS (limit 100 ps), setup
+32.4 ps (``eng0_in_tvalid`` into ``u_tile0``), hold +9.1 ps at FF inside ``u_tile1``, which is the
tile's own path. Chains (``make chains``): 32 chains of 1,597 to
1,599 scan cells, 0.13% apart, 35 lockup latches, no crossing without a latch. The scan shift
simulation of the final netlists (``make check-scan-shift-block CHECK_TILE_STAGE=final
CHECK_TOP_STAGE=final``) passed: 32 chains, 51,128 flops.

Power
-----

``signoff run signoff/monkfish_ring.toml --only power --out build/signoff/block_power_3 -D build=build``
gives 147.95 mW against 149.25 mW in 1.2, each tile counting at 10.141 mW, the power of 1.2's tile
run (copied into ``build/signoff/ring_tile``). By group of the instance table, in mW:

=================================================================  ========  ========
group                                                              1.2       1.3
=================================================================  ========  ========
clock tree (``clkbuf*``, ``fab_clk_delay*``)                       1.580     1.534
registers and lockup latches                                       2.174     2.151
port buffers (4,147)                                               2.942     2.949
setup repair buffers (``rebuffer*``)                               3.937     3.961
limit repair buffers (``wire*``, ``max_length*``, ``load_slew*``)  0.798     0.233
hold buffers                                                       0.793     0.102
other logic                                                        0.047     0.043
own cells                                                          12.271    10.972
SRAMs, Liberty and ``macro_mw``                                    55.852    55.852
tiles                                                              81.129    81.129
total                                                              149.252   147.953
=================================================================  ========  ========

The own cells draw 1.30 mW less. A 5% cut of the tile would take off about 4.06 mW more, to about
143.9 mW, still 0.6 mW over the goal. The setup repair buffers of the placement stage (15,932, on the
tiles' spill and ring outputs) and the port buffers were not reduced.

What failed or was not checked
------------------------------

- Of the three further placements (placements-1), the pin variant passes, seed2 ends 0.1 ps over the
  10 ps offset on global routes, and the tree stage stops seed3 at 10.7 ps.
- Power stays over 143.3 mW with 1.2's tile (147.95 mW). The tile's own cut is still to come.
- The first layout's ECO stage (router's repair of limits) and the single-stage split both failed:
  the first cost 11 ps of setup, the second left 3 pins over the slew limit at sign-off.
- The BUFx8 ``test_mode`` port buffer stays in the tree stage but does not mend the slew.
- The recovery stage sized cells for area. It did not lower the repair buffers' power, which rose by
  0.2 mW against the layout before it.
- The scan chains were not ordered after the tree, and the port reference of the two-corner stages
  was left as it is.
- Only the slack, electrical and power subsets of sign-off ran. Drop, DRC, LVS, equivalence and the
  rest were not run on this layout.
- The figures rest on 1.2's routed tile views. The tile's new views were not in.
