holdbuf-2: where Release 1.2's hold buffers go
===============================================

Release 1.2 carries 2,478 hold buffers in the tile (6.54% of its cell area) and 3,260 in the block (4.21%
of its own cell area). We sorted every one by the path that it pads, on the final databases of release-4
and the FF parasitics of their sign-off runs, and set the clock offset of each class against the paths
of the same class that carry no buffer. The classes differ in cause. Most of the tile's buffers answer
a port budget or the order of the scan chains, and most of the block's are no longer needed at sign-off.

How the figures are made
------------------------

``make holdbuf-breakdown`` times every mode at FF with the sign-off run's extracted parasitics, the
constraints being read after the parasitics, as sign-off reads them. It takes the worst hold path to
every endpoint over the modes. A path that passes a hold cell is padded, and each hold cell takes the
class of the worst padded path through it. The class follows the path's two ends:

- scan shift: a flop output into the SI pin of another flop,
- lockup: a ``scan_lockup*`` latch at either end,
- inside the level: register to register, with the paths into an SRAM apart at the block,
- a boundary interface: at the tile a port at either end (engine, ring link, spill and refill, scan,
  configuration, status, reset), at the block a tile pin by the same interfaces, then a port of the
  block.

The clock offset is the capture clock's late arrival less the launch clock's early arrival and the
reconvergence credit, that is the clock part of the hold check without the 8 ps uncertainty. An input
port launches at the reference register that the port budgets name, and a tile pin adds the middle of the
tile's clock insertion from its FF view (98.1 to 99.6 ps at the tiles' clock pin slews). The slack
without the buffers is estimated as the slack less the delay from the pin ahead of each run of hold cells
to the pin after it. The last column adds the offset back, which gives the slack that the path would have
with its buffers removed and no clock offset. Where that figure is below the 10 ps repair margin, the
buffers answer the path itself or its budget, and where it is well above, they answer the offset.

The stage that added each cell was read from the hold cell names in the DEF of each stage, in a
finished build of the base layout from ad1bd20, whose layout files equal 1.2's. The revision added no
cell.

The tile
--------

2,478 cells, 198.70 of 3,035.9 um2. Offsets, slack and padding in ps at FF; "ends" are the padded
endpoints, and the unpadded column counts the endpoints of the class without a hold cell.

===============  =====  =====  =====  ============  =====  =============  ===================  ===========  =============  ===========
class            cells  um2    share  added         ends   offset padded  offset unpadded      slack now    without cells  zero offset
                                      tree / route         mean, spread   mean, spread (ends)  mean, worst  mean, worst    mean
===============  =====  =====  =====  ============  =====  =============  ===================  ===========  =============  ===========
engine inputs    918    78.32  2.58%  764 / 154     1,056  18.5, 1.9      -17.1, 27.9 (34)     20.2, 10.2   -28.6, -57.8   -10.1
scan shift       802    58.82  1.94%  473 / 329     800    14.9, 3.5      6.6, 4.9 (4,757)     22.4, 11.6   6.6, -3.2      21.5
ring inputs      436    38.08  1.25%  249 / 187     257    20.5, 1.7      19.7, 1.7 (33)       21.5, 10.6   -2.6, -6.6     17.9
spill inputs     154    11.23  0.37%  148 / 6       154    12.3, 2.6      12.2, 10.9 (111)     19.6, 13.5   6.6, 1.8       18.9
spill outputs    121    8.82   0.29%  28 / 93       121    16.7, 0.7      16.0, 0.9 (135)      23.9, 18.8   7.4, 0.3       24.1
ring outputs     19     1.39   0.05%  0 / 19        19     12.7, 0.4      12.2, 3.7 (253)      22.9, 19.3   5.6, 1.0       18.3
config inputs    15     1.09   0.04%  8 / 7         15     17.1, 0.9      21.5, 1.4 (12)       25.0, 15.5   7.0, 4.0       24.1
status outputs   10     0.73   0.02%  10 / 0        10     15.5, 0.1      12.3, 2.4 (5)        23.9, 17.7   7.9, -1.5      23.3
inside the tile  2      0.15   0.00%  0 / 2         2      16.7, 0.3      9.4, 7.5 (3,948)     22.9, 22.3   9.6, 8.1       26.3
scan enable      1      0.07   0.00%  1 / 0         5,633  16.4, 7.1      17.2, 2.3 (4)        172.5, 18.8  160.2, 6.4     176.6
===============  =====  =====  =====  ============  =====  =============  ===================  ===========  =============  ===========

The tile has no lockup latch. Its engine outputs take no hold cell.

- Engine inputs (918 cells, 2.58%). The tile's constraints let the engine data change 30 ps before the
  reference register's clock (``set_input_delay -min -30``), against 20 ps after it on the other inputs.
  Without the buffers the padded ends would sit 28.6 ps under zero on average, and still 10.1 ps under
  with no clock offset at all. The cause is the budget, not the tree. At the block the worst engine input
  of a tile keeps 37.1 ps of hold (mean 49.8 ps over 2,024 ends), with these buffers inside the tile, so
  the block does not use about 27 ps of what the budget asks for.
- Scan shift (802 cells, 1.94%). The padded shift hops see 14.9 ps of offset, the 4,757 unpadded ones
  6.6 ps. With no offset the padded hops would keep 21.5 ps. 795 of the 800 padded hops go from one
  clock leaf net to another, against 3,134 of the unpadded ones. The chains are stitched by place, not by
  leaf, so a hop into a later leaf is captured late. The cause is the chain order against the tree.
- Ring inputs (436 cells, 1.25%). Without the buffers the ends sit 2.6 ps under zero. Their offset of
  20.5 ps is that of the capture flops against the tile's reference register, which a port path gets
  with the full early and late derates and no reconvergence credit. With no offset they would keep
  17.9 ps. At the block the ring inputs of the tiles keep at least 34.4 ps.
- The spill, configuration and status ports (300 cells together) sit a few picoseconds under the margin
  without their buffers, with offsets of 12 to 17 ps like their unpadded neighbours.

The block
---------

3,260 cells, 261.07 of 6,204.4 um2 of the spine's own cells. The stages are the clock tree, global
routing and the routed ECO stage.

================  =====  ======  =====  ======================  =====  =============  ===================  ===========  =============  ===========
class             cells  um2     share  added                   ends   offset padded  offset unpadded      slack now    without cells  zero offset
                                        tree / global / routed         mean, spread   mean, spread (ends)  mean, worst  mean, worst    mean
================  =====  ======  =====  ======================  =====  =============  ===================  ===========  =============  ===========
tile engine out   1,990  160.35  2.58%  0 / 1,990 / 0           827    17.7, 2.3      17.1, 2.0 (1,219)    72.0, 50.0   37.7, 25.5     55.4
into SRAMs        617    49.15   0.79%  160 / 292 / 165         436    -1.8, 4.3      -15.3, 7.4 (668)     34.1, 21.0   15.1, -3.8     13.3
tile spill out    305    23.66   0.38%  0 / 223 / 82            253    17.8, 2.1      16.0, 2.5 (3,812)    61.8, 46.5   38.3, 13.4     56.1
scan shift        225    17.98   0.29%  62 / 78 / 85            170    15.3, 6.7      1.1, 2.0 (6,436)     30.9, 21.1   9.5, -15.8     24.8
scan enable       59     4.97    0.08%  33 / 1 / 25             6,682  29.1, 5.3      28.3, 2.7 (10)       249.4, 29.9  197.2, -32.7   226.3
tile status out   32     2.42    0.04%  0 / 6 / 26              27     11.5, 4.6      13.7, 5.6 (91)       52.0, 47.6   37.4, 20.6     49.0
inside the block  24     1.92    0.03%  6 / 16 / 2              19     30.7, 4.7      2.4, 9.3 (1,675)     46.4, 32.3   28.1, 9.3      58.8
reset inputs      5      0.39    0.01%  2 / 1 / 2               33     28.9, 4.9      none                 87.1, 23.8   48.2, -16.3    77.1
lockup            3      0.22    0.00%  0 / 2 / 1               3      11.4, 2.5      9.3, 11.2 (65)       31.7, 28.5   15.4, 13.8     26.7
================  =====  ======  =====  ======================  =====  =============  ===================  ===========  =============  ===========

Two cells were on no endpoint's worst path and took the class of the worst path through them.

- Tile engine outputs (1,990 cells, 2.58%, 61% of the block's hold cells). Every one was added by the
  hold repair on global routes, and at sign-off the padded ends keep at least 50.0 ps. Without the
  buffers they would keep an estimated 25.5 ps at worst, more than twice the margin. Their offset equals
  that of the unpadded engine outputs, so no branch of the tree stands out. The cause is the reference
  register of the port budgets, which ``at_mean_arrival`` in the constraints chooses near the mean flop
  at every corner that the session holds. The flow's stages hold SS and FF scenes together, and there the choice falls on a
  register that is clocked about 15 ps later at FF than the one chosen with FF alone, as sign-off times
  FF. The stage probes below show it.
- Tile spill outputs (305 cells). 223 were added on global routes. The padded ends keep at least
  46.5 ps now and an estimated 13.4 ps without their buffers. On global routes they needed them with FF
  alone too (-0.9 ps without), so here the cause is the global routing estimate, which extraction does
  not bear out.
- Into the SRAMs (617 cells, 0.79%). The macro asks 50 ps of hold on its inputs. Without the buffers
  the padded inputs would keep 15.1 ps on average and -3.8 ps at worst. Their SRAM is clocked 1.8 ps
  before the launching flop, while the inputs that need no buffer see their SRAM clocked 15.3 ps before
  it. The cause is the macro's hold time, and the lead of each SRAM's clock over its launching flops
  decides which inputs need padding. 165 of these cells were added on the routed database.
- Scan shift (225 cells). As in the tile, the padded hops see 15.3 ps of offset against 1.1 ps on the
  others. All 170 padded hops cross from one leaf net to another, against 1,125 of the 6,436 unpadded
  ones.

The global route stage, timed again
-----------------------------------

The block's databases of the clock tree and global route stages, from the same build of ad1bd20, were
timed on global routes
made afresh, with the constraints read before the parasitics as those stages read them, once with FF
alone in the session and once with SS scenes beside it. Engine output figures are for the class "tile
engine out" (2,046 ends), in ps at FF.

=================================  =========  =============================================  ==========  ======  =============
database and parasitics            session    ring_clk port reference                        ends under  offset  padded ends,
                                                                                             10 ps       padded  worst without
=================================  =========  =============================================  ==========  ======  =============
clock tree stage, global routes    FF         ``u_bank0.refill_data[128]``                   0
clock tree stage, global routes    SS and FF  ``u_bank1.g_stop[0].g_entry[0].entry_q[100]``  158
global route stage, global routes  FF         ``u_bank0.refill_data[128]``                   0           22.0    15.8
global route stage, global routes  SS and FF  ``u_bank1.g_stop[0].g_entry[0].entry_q[100]``  0           38.9    -2.0
final, extracted (release-4)       FF         ``u_bank3.g_stop[0].g_entry[0].entry_q[116]``  0           17.7    25.5
=================================  =========  =============================================  ==========  ======  =============

Only the session's corners move the reference, and with it 158 engine outputs under the margin, which
the repair then padded at 827 ends. Reading the constraints before the parasitics, which holdbuf-1 held
likely, moves the engine outputs by about 5 ps on the final database, not enough to matter. The repair
pads more ends than fall under its margin, as holdbuf-1 also found.

What 1.3 can take back
----------------------

- The block's tile engine output buffers (1,990 cells, 2.58% of own area) follow from the port
  reference chosen over both corners. If the stages that repair hold chose it as sign-off does at FF
  (for example by reading the constraints while the session holds FF alone, and adding SS after), those
  buffers would not be added. The block's hold buffers would fall from 4.21% to about 1.6%, if nothing
  else moves. The spill output buffers (305 cells, 0.38%) are not needed on the final parasitics either,
  but the global route estimate asks for them.
- The tile's engine input budget asks 30 ps of hold that the block does not spend. A budget that keeps
  the block's worst engine input at the margin would save most of the 918 cells (2.58%). It changes the
  tile's constraints, so flat timing across the block must judge it.
- Scan chains stitched in the order of the clock tree's leaf clusters would save most of the 802 shift
  cells in the tile and the 225 in the block.
- The ring input budget of the tile (436 cells) has the same slack at the block as the engine inputs,
  and could follow them.

Runs
----

::

    make holdbuf-breakdown BREAKDOWN_TOP_DB=build/eco/monkfish_ring/final.odb \
        BREAKDOWN_TOP_RUN=build/signoff/monkfish_ring_eco TOOLS_THREADS=3
    make holdbuf-breakdown-bad
    make holdbuf-breakdown-block BREAKDOWN_TOP_DB=BASE/monkfish_ring/STAGE.odb \
        BREAKDOWN_TOP_PARASITICS=global_routing BREAKDOWN_WITH_SS=1 \
        BREAKDOWN_DIR=build/checks/breakdown_stages/STAGE_ss1 BREAKDOWN_JOBS=2

The build folder held copies of release-4's tile database and views, the revised block's database, and
the report, power and parasitics folders of release-4's two sign-off runs. The stage probes ran with
STAGE set to cts and global_route, with and without BREAKDOWN_WITH_SS, and BASE the build folder of
ad1bd20. The tile took 4 s, the block 25 s and each probe under 2 minutes. The per-cell and per-end
tables are ``hold_cells.tsv`` and ``hold_paths.tsv`` under ``build/checks/breakdown/``. Lines from the block::

    holdbuf: monkfish_ring 3260 hold cells, 3258 on an endpoint's worst path, 2 placed by the worst path through them
    holdbuf: monkfish_ring tile_out_engine count 1990 area 160.35 pct 2.58 offset_mean_ps 17.7 offset_spread_ps 2.3 padded_paths 827 slack_mean_ps 72.0 slack_min_ps 50.0 bare_slack_mean_ps 37.7 bare_slack_min_ps 25.5 ...
    holdbuf: monkfish_ring total count 3260 area 261.07 pct 4.21 of 6204.4 um2, margin 10 ps

The worst hold slack that the script finds, 9.1 ps in the tile and 12.1 ps in the block, equals the
runs' sign-off figures, and both totals equal the share check's. The bad input target renamed a spare
buffer of the tile into a hold cell, and the script refused it ("1 hold cells on no timed path"). It
also refused a missing SPEF.

Not checked
-----------

- SS was not timed. The classes come from FF, where hold binds in every sign-off run.
- The slack without the buffers leaves out the wire that would join the driver to the load, so it is a
  little low, and the driver's changed load is not modelled.
- A tile pin's offset uses one insertion for the whole tile, the middle of its view's least and greatest
  clock tree path, which are 21.6 ps apart. The tile's own flop behind each pin was not traced.
- The stage probes route the stage's database globally afresh, without the stage's own steps around
  global routing (pin strips, setup sizing), and read the reference's effect on the engine outputs
  only. The tile's stages were not probed that way. A probe by hand on the tile's clock tree database
  found its engine inputs no worse with SS in the session.
- The claim that "about 5 ps" comes from reading the constraints first rests on a copy of the script
  with the two reads swapped, run once by hand on the final database (worst padded engine output
  45.2 ps against 50.0 ps), not on a committed target.
- A register's launch arrival is the rising edge's. A register behind an inverted clock is taken modulo
  half a period.
