handoff-1: the hand-off views of both levels and their read-back
=================================================================

We ran the goal that ``make handoff`` hands to its inner make, ``make TOP_TILE_STAGE=final
CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final check-handoff``, on the routed tile and block in the build
folder, with ``-o`` on each level's final database, GDS, netlist and the tile's views, so that none of
them was rebuilt. ``make handoff`` itself was not run. Two inputs were taken from elsewhere:

- The chain files in the build folder were older than the final databases, so ``CHAINS_TILE_FILE`` and
  ``CHAINS_TOP_FILE`` pointed into the hand-off's work folder, and make chains wrote them there (32
  chains of 1,597 to 1,599 cells, 0 crossings without a lockup latch).
- scripts/checks.mk does not name the MBIST results files yet. Without the names the target stops with
  ``handoff: FAIL no source for mbist_results.txt: the simulation's results file is not named``. The run
  named the logs of ``check-mbist-netlist`` and ``check-mbist-netlist-bad`` on the final netlists
  instead, which make ran for it: 5,239 ring cycles with every macro passing, and macro 5 alone failing
  at address 0 with the stuck bit.

Each folder holds the views below and a generated README.txt. The tile's abstract and models are the
flow's own views, which the block was routed and signed off with. The block's are new, each model
written in a session with one corner alone from the functional constraints without driving cells.

=========================  ===========================================  ===========================================
view                       ring_tile                                    monkfish_ring
=========================  ===========================================  ===========================================
GDS                        copy of final.gds                            copy of final.gds (SRAMs empty)
LEF                        flow's abstract, VDD and VSS on M6           new abstract, VDD and VSS on M9
Liberty SS, TT, FF         flow's views                                 new, with the tile's view of each corner
netlist                    final.v, no taps or fill                     final.v, no taps or fill
SPEF SS, TT, FF            one rule set, three equal files              one rule set, three equal files
SDC                        func, shift, capture                         func, shift, capture, mbist
chains, MBIST              ring_tile_chains.txt                         chains, mbist_results.txt and
                                                                        mbist_fault_results.txt
=========================  ===========================================  ===========================================

Read-back
---------

The read-back loads every view in a fresh session of the open timer or OpenROAD and holds it to the
level's netlist. Both levels passed after one fix to the check, described below.

=================================  ================================  =================================
check                              ring_tile                         monkfish_ring
=================================  ================================  =================================
netlist links, ports               1,623 ports, 1,611 timed in func  4,290 ports, 4,209 timed in func
LEF pins and directions            1,623 equal                       4,290 equal
LEF supply pins                    VDD, VSS on M6                    VDD, VSS on M1, M2, M6 to M9
LEF obstructions                   M1 to M6                          M1 to M9
LEF pin sides and layers           every pin on its side's layers    every pin on its side's layers
Liberty pins, each corner          1,623 equal                       4,290 equal
Liberty arcs, each corner          1,610 timed ports, 3,226 arcs     4,207 timed ports, 8,426 arcs
SDC reads alone, every mode        no warning, no unmatched object   no warning, no unmatched object
SDC ports, every mode              every port constrained            every port constrained
=================================  ================================  =================================

The first read-back failed the block's three models on ``ring_rst_n`` and ``trst_n``, which have setup
checks and no hold check. The functional constraints false-path hold from the reset pins, so the model
is right. The check now asks for a hold arc only where the netlist times the port early, and a setup arc
only where it times it late. In func the three reset pins are bounded by their max delay and have no
input delay, and the SDC check counts that as constrained.

The bad input is the tile's abstract with ``eng_in_tvalid`` taken out (``make check-handoff-bad``). The
read-back failed it on that check alone::

    handoff: ring_tile lef pins: FAIL missing eng_in_tvalid
    handoff: ring_tile FAIL
    handoff: the read-back refused the abstract without eng_in_tvalid, as it must

The views and read-back took 83 s from an empty hand-off folder, with the chains and MBIST logs already
written (about 3 minutes for each MBIST simulation). A second call redid no view and took 30 s, the
read-back alone. The bad input took 14 s.

Model against the routed block
------------------------------

``make handoff-compare`` times the block's SS model in a wrapper, and the routed block in a session on
its final database with extracted wires and the functional constraints without driving cells. Both count
every port budget from the clock's edge at its block pin, so that the slacks are a model's and not
sign-off's. Each figure is the model's arc less the routed block's, in ps, over the interface's timed
ports: the setup and hold constraints of the inputs, and the latest and earliest clock-to-output of the
outputs. tck enters as the TAP's clock, and its tree is inside the TAP's arcs.

With the global derates (0.95 early, 1.05 late) on the model, as a parent applies them:

=========  ======================  =====  ======  ======  ======
interface  arc                     ports  min     median  max
=========  ======================  =====  ======  ======  ======
engine     input setup, hold       2,024  0.0     0.0     0.0
engine     output latest           2,048  +0.3    +0.6    +0.7
engine     output earliest         2,048  -0.4    -0.2    0.0
AHB        input setup, hold       27     0.0     0.0     +0.1
AHB        output latest           34     +0.1    +0.8    +0.9
AHB        output earliest         34     -0.7    -0.4    -0.2
TAP        input setup, hold       2      0.0     0.0     0.0
TAP        output latest           2      +0.7    +0.7    +0.7
TAP        output earliest         2      -0.3    -0.2    -0.1
=========  ======================  =====  ======  ======  ======

Without them the outputs move and the inputs do not:

=========  ======================  ======  ======  ======
interface  arc                     min     median  max
=========  ======================  ======  ======  ======
engine     output latest           -32.5   -27.6   -25.4
engine     output earliest         +23.7   +25.9   +31.0
AHB        output latest           -50.8   -43.0   -38.8
AHB        output earliest         +33.3   +36.2   +39.3
TAP        output latest           -26.1   -24.8   -23.6
TAP        output earliest         +22.2   +24.0   +25.8
=========  ======================  ======  ======  ======

So the models' setup and hold checks hold the derates that they were written with, and their delay arcs
do not. A parent that times the block without its own derates would read the outputs 25 to 51 ps
optimistic. The block's README says so. 56 engine ports (unused input bits 248 to 251 and 255,
and the constant output bits 248 and 255 of each engine) and 25 AHB inputs (``ahb_htrans[0]`` and
``ahb_hwdata[31:8]``) are untimed in both sessions.

Not checked
-----------

- The comparison is between the layout tool's own timer and the model that it wrote, so it shows that
  the model keeps the arcs, not that another timer agrees. The TT and FF models and the tile's models
  were not compared.
- The model writer leaves out exceptions with ``-to`` or ``-through``, and warns so in each model's log.
  The model keeps the arc from ``fab_rst_n`` to ``ahb_hreadyout`` but not its bound of one fabric
  period, which the parent must set itself.
- Arcs through the SRAM macros rest on its typical-only view at every corner and are estimates.
- Only the abstract's pin removal has a bad input. The arc, supply, side and SDC checks have none of
  their own, and the GDS and SPEF are checked for their header and design name only.
- The SDCs are written at SS, and their reference pins are the registers nearest the mean arrival at SS.
- The MBIST files are the simulations' logs until scripts/checks.mk names the results files.
