handoff-2: the hand-off of Release 1.2 and its abstracts and SS model against Release 1.1
=========================================================================================

Release 1.2 is the metal-only revision of the block, which changes only what ``ID`` and IDCODE read.
Before this change ``make handoff`` wrote the block's views from the base's folder, so it handed off 1.1's
block with MBIST results at IDCODE 0x14D5_2001, and the LEF comparison and Liberty listing held the
views to Release 1.0. Now the block's views come from ``build/eco/monkfish_ring``, its MBIST runs use
the revision's final netlist and expect 0x24D5_2001, and both comparisons are made against 1.1, which
``flow/handoff_release.mk`` builds from its release commit 0c97c57 as it builds 1.0's. ``make
freeze-pins`` still reads 1.0's abstract. ``HANDOFF_BLOCK_RELEASE=1.1`` writes the base's block views.

Runs
----

Everything ran in one worktree with its own empty build folder, at ``TOOLS_THREADS=4``, while a whole
sign-off of another build folder shared the machine. Times are wall time.

=================================================================================================  ===========  ====
command                                                                                            wall time    exit
=================================================================================================  ===========  ====
``make TOOLS_THREADS=4 TOP_TILE_STAGE=final eco-trial-block``                                      10 min 19 s  0
``make TOOLS_THREADS=4 release-views-1.1``                                                         9 min 46 s   2
``make TOOLS_THREADS=4 release-views-1.1``, again                                                  15 s         0
``make TOOLS_THREADS=4 handoff``                                                                   1 min 57 s   0
``make TOOLS_THREADS=4 handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare``           27 s         0
``make TOOLS_THREADS=1 ... CHECK_TOP_LEVEL_DIR=build/eco/monkfish_ring chains-revision``           15 s         0
``make TOOLS_THREADS=4 TOP_TILE_STAGE=final handoff-compare``                                      19 s         0
``make TOOLS_THREADS=4 freeze-pins`` (builds 1.0's views in ``build/release-1.0``)                 9 min 36 s   0
``make TOOLS_THREADS=4 TOP_TILE_STAGE=final ... check-handoff-bad``                                13 s         0
``make TOOLS_THREADS=4 HANDOFF_BLOCK_RELEASE=1.1 handoff``                                         1 min 38 s   0
``make TOOLS_THREADS=4 handoff``, back to 1.2                                                      1 min 24 s   0
=================================================================================================  ===========  ====

The first call of ``release-views-1.1`` stopped in 1.1's last block stage. The stage had written
``final.odb`` and ``final.def``, and was killed in the timing reports that follow them, which the
machine's memory did not hold beside the other sign-off (its log ends in ``Killed`` after the DEF's
checksum). make does not delete a target whose recipe fails, so the second call took that database and
wrote 1.1's block LEF and SS model from it. We checked that the database is whole. Its DEF is the same
file, byte for byte, as the base's DEF in this build folder (sha256 3229025...c732), and 1.1's tile DEF
equals this build's tile DEF in the same way. The base that the revision starts from is therefore
1.1's layout as its release commit builds it. 1.1's final timing report was not written.

Views
-----

``make handoff`` wrote every view, traced the revision's chains and ran both MBIST simulations on the
revision's final netlist. Each session of the block read ``build/eco/monkfish_ring/final.odb``, as its
log shows. The block's GDS and netlist are the ECO folder's ``final.gds`` and ``final.v``, byte for byte,
and the netlist holds the revision's new nets (``eco_id_read_n``, ``eco_idcode_28`` and others). The
read-back passed at both levels, with the same counts as handoff-1::

    handoff: monkfish_ring netlist ports: PASS 4290 ports, 4209 timed in func, clocks fab_clk ring_clk tck
    handoff: monkfish_ring lef pins: PASS 4290 pins equal the netlist's ports
    handoff: monkfish_ring liberty SS arcs: PASS every one of 4207 timed ports has its arcs (8426 arcs)
    handoff: monkfish_ring PASS

    mbist: IDCODE 0x24d52001, expected 0x24d52001
    MBIST PASS 5239 ring cycles
    mbist: macro 5 FAIL, first failing address 0
    checks: MBIST reported macro 5 failing at address 0 and no other macro, as it must

The chains of the revision equal the base's (``make chains-revision``, 6,745 lines, 32 chains of 1,597
to 1,599 cells). Each README.txt names its release. The tile's says that its views are 1.1's and that
1.2 leaves the tile as it is, and the block's that its views are 1.2's and that its MBIST results come
from the revision's final netlist at IDCODE 0x24D5_2001.

``make freeze-pins`` built 1.0's views from 042cddb and wrote 161 west and east pins, and
``flow/monkfish_ring_pins.tcl`` came out unchanged. ``HANDOFF_BLOCK_RELEASE=1.1`` wrote the base's block
views, whose GDS, netlist and chains were the base's files and whose MBIST runs read 0x14D5_2001, and the
read-back passed. The next ``make handoff`` turned every block view back to 1.2's, the copies too,
although their sources were older than the copies of 1.1's. The tile's read-back refused the abstract
without ``eng_in_tvalid`` as before (``make check-handoff-bad``).

``make handoff-compare`` timed 1.2's SS model against the routed revision. With the global derates every
interface agreed to within 1 ps, as in handoff-1. Without them the outputs read 21 to 61 ps early
(AHB outputs -61.2 to -39.8 ps latest, where 1.0 gave -50.8 to -38.8).

Abstracts against 1.1
---------------------

::

    lef: ring_tile 1625 pins, supply pins VDD VSS, 10 obstruction layers
    lef: ring_tile PASS outline, pins and supply pins equal 1.1's
    lef: monkfish_ring 4292 pins, supply pins VDD VSS, 13 obstruction layers
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.1's

No obstruction differs either, so ``flow/handoff_obstructions.txt`` stays empty. Both bad abstracts
were refused on their difference alone, now held against 1.1's tile::

    lef: ring_tile FAIL pin eng_in_tvalid: ports differ, 1.1 has M3 RECT 28.332 84.11 28.35 84.51, now M3 RECT 28.476 84.11 28.494 84.51
    lef: ring_tile FAIL 1 difference from 1.1's abstract
    handoff: the comparison refused the abstract with eng_in_tvalid moved, as it must
    lef: ring_tile FAIL obstruction M6: 0 shapes added (0 um2), 1 removed (4814.5347 um2), with no reason listed
    lef: ring_tile FAIL 1 difference from 1.1's abstract
    handoff: the comparison refused the abstract without its M6 obstruction, as it must

SS model against 1.1
--------------------

``make handoff-lib-compare`` compared 43,887 values on 4,220 ports, with no port, arc or value in one
model only. The summary, in ps and fF, rise and fall together, with the change of each table's middle
entry and the largest change of any entry::

    interface  value                         count       min    median       max   largest
    AHB        capacitance                     258    +0.000    +0.000    +0.000    +0.000
    AHB        combinational                     4    +0.000    +0.550    +1.400    +1.410
    AHB        combinational early               4    +0.000    +0.555    +1.410    +1.410
    AHB        hold_rising                      54    -2.200    +0.050    +0.160    -2.210
    AHB        rising_edge                     136    +0.000    +0.055  +247.240   indices
    AHB        rising_edge early               136    -0.940    +0.000  +111.030   indices
    AHB        setup_rising                     54    -0.140    -0.060    +2.440    +2.450
    TAP        hold_rising                       4    -0.110    +0.005    +0.240    +0.250
    TAP        min_clock_tree_path               4    +0.000    +0.095    +0.220    +0.230
    TAP        minimum_period                    2   +30.729   +30.729   +30.729   +30.729
    TAP        setup_rising                      6    -0.370    +0.070    +1.040    +1.050
    engine     hold_rising                    4048    +0.000    +0.000    +0.010    +0.010
    engine     rising_edge                    8192    -0.010    +0.000    +0.990    +0.990
    engine     rising_edge early              8192    +0.000    +0.000    +0.350    +0.360
    engine     setup_rising                   4048    -0.010    +0.000    +0.000    -0.010

The lines of capacitance, limits and the other TAP values, all within 0.12 ps or fF of 1.1's, are left
out here. The engine ports, which the revision does not touch, moved by less than 1 ps. The largest
changes are all on the AHB read data and the TAP clock:

=====================================================  ===========  ===========  ==========
value (middle entry)                                   1.1 (ps)     1.2 (ps)     change
=====================================================  ===========  ===========  ==========
``ahb_hrdata[1]`` clock-to-output, rise                1,097.05     1,344.29     +247.24
``ahb_hrdata[1]`` clock-to-output, fall                1,076.92     1,307.81     +230.89
``ahb_hrdata[0]`` clock-to-output, fall                1,043.72     1,216.49     +172.77
``ahb_hrdata[0]`` clock-to-output, rise                1,101.21     1,272.25     +171.04
``ahb_hrdata[2]`` to ``[7]`` clock-to-output, fall     1,030 to     1,066 to     +35.2 to
                                                       1,136        1,172        +36.9
``tck`` minimum period                                 1,033.55     1,064.28     +30.73
``ahb_hwdata[3]`` setup, rise                          -35.97       -33.53       +2.44
=====================================================  ===========  ===========  ==========

Eighteen ``ahb_hrdata`` bits besides 0 and 1 moved by 4 to 37 ps, and the other twelve by less than
0.5 ps. ``ahb_hrdata[1]``'s fall table has other indices in 1.2, so its middle entries stand at
different points. The ECO stage's own timing of the moved pins shows the same loss. The setup slack at
SS of the paths to ``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` went from 552.5 and 554.3 ps before the change
to 366.7 and 290.9 ps after it (``eco_final.log``), which the AHB budget still meets.

The other bits are slower because the revision's ID select (the ``or2`` and ``nor2`` of the ECO) hangs
on ``_12283_``, the decode of ``index_q[2]``, which also selects the other words of the read
multiplexer. That net gained two loads 11 um away and was routed again. We timed ``ahb_hrdata[5]`` on
both databases in a session with the functional constraints at SS:

==============================================  =========  =========
``ahb_hrdata[5]``, worst path                   1.1        1.2
==============================================  =========  =========
``_22698_`` (INVx1, drives ``_12283_``)         57.0 ps    70.7 ps
``_22699_`` (OR3x1 on ``_12283_``)              61.2 ps    75.4 ps
arrival at the port                             1,144.4    1,163.4
setup slack                                     462.1 ps   436.3 ps
==============================================  =========  =========

In 1.1 the worst path started at ``index_q[1]`` and in 1.2 it starts at ``index_q[2]``, through the
loaded net.

Bad inputs of the new guards
----------------------------

The hand-off now stops when a block MBIST file reads another IDCODE than its release's, and when the
checks' level folder is not the release's. Each was seen to fail once:

- A copy of the revision's results file with its ``idcode`` line set to 0x14d52001, given as the source
  of ``mbist_results.txt`` with the simulation left out
  (``HANDOFF_MBIST_CHECK_mbist_results.txt=check-force``), was refused, and the handed-off file kept
  0x24d52001::

      handoff: FAIL build/handoff/work/idcode_bad/mbist_results.txt does not read Release 1.2's IDCODE 0x24d52001

- ``make TOP_TILE_STAGE=final check-handoff``, without the folder that ``make handoff`` passes::

      handoff: the checks read build/monkfish_ring, not Release 1.2's build/eco/monkfish_ring, which make handoff sets

Neither has a make target of its own.

Not run or not checked
----------------------

- ``chains-revision`` ran with ``TOOLS_THREADS=1`` by mistake. The synthesis stamps hold the thread
  count, so both levels were synthesized again, once at 1 thread and once back at 4 by the next call.
  Both netlists came out the same as before, so no later stage ran again (the stage stamps hold their
  inputs' checksums), and the views above rest on the layouts of the first build.
- ``make signoff`` was not run here. The revision's sign-off is the whole run that the Makefile's
  ``signoff`` target makes, and the views above were not held to it.
- 1.1's final timing report was not written, as described above. The LEF and model of 1.1 come from
  its complete database.
- The TT and FF models were not compared with 1.1's, and the tile's models not at all (the tile's views
  are the same files in both releases).
- The comparison of middle entries says little where the indices differ. We did not interpolate the
  tables to common points.
