gds-compare-1: base layers of Release 1.2's block GDS against Release 1.1's
===========================================================================

Release 1.2 is a metal-only revision of the block, so its GDS must hold exactly 1.1's layers under M1.
We compared the block's two GDS files layer by layer with ``make gds-base-compare``, on the tree of the
commit "Compare the GDS layers in a process pool that fails when a worker dies", and ran ``make
gds-base-compare-bad`` on 1.1's file. Both files were copied into the run's own build folder first, so
that neither could change during the runs.

============  ==========================================  ================================
release       file                                        MD5
============  ==========================================  ================================
1.1           ``build/monkfish_ring/final.gds``           6bcac3dbb72bada1965fb9a624eed0ec
1.2           ``build/eco/monkfish_ring/final.gds``       213d11541d00c81e142f95d6d29627cd
============  ==========================================  ================================

1.2's file is the GDS that the ECO stage wrote for ``block_revision_id`` from 1.1's ``final.odb``. Both
have the top cell ``monkfish_ring`` and 298 cells, with the eight tiles merged from the tile's GDS. 1.1's
top cell holds 1,332,634 instances and 1.2's 1,332,951, the difference being vias.

Commands
--------

::

    make gds-base-compare GDS_COMPARE_OLD=build/inputs/release-1.1.gds GDS_COMPARE_NEW=build/inputs/release-1.2.gds
    make gds-base-compare-bad GDS_COMPARE_OLD=build/inputs/release-1.1.gds
    make gds-base-compare GDS_COMPARE_OLD=build/inputs/release-1.1.gds GDS_COMPARE_NEW=build/inputs/release-1.1.gds

Each comparison ran in four processes (``GDS_COMPARE_JOBS`` 4) while other jobs kept the machine's
load between 15 and 23 on its 15 cores.

=======================================  ==========  ===============================  ======================
run                                      wall time   largest process (resident)       all processes (PSS)
=======================================  ==========  ===============================  ======================
1.2 against 1.1, first                   83 s        1.20 GB                          not measured
1.2 against 1.1, second                  113 s       1.11 GB                          1.98 GB
1.1 against itself                       54 s        0.94 GB                          1.52 GB
bad target (two copies, two compares)    178 s       1.00 GB in a comparison          1.71 GB
=======================================  ==========  ===============================  ======================

Reading both files took 6 to 8 s, and each layer 2 to 21 s in its worker. Most of a worker's memory is
the two layouts, whose pages the workers share with the main process, so the PSS column, summed over
the process tree once a second, counts them once. The 1.1 GDS is 140 MB.

1.2 against 1.1
---------------

The comparison passed::

    gds-compare: base layers of the map in neither file: Dummy 8/0, SLVT 97/0, SRAMDRC 99/0, SRAMVT 110/0
    gds-compare: 53 layers in 82.9 s with 4 processes, peak memory 0.73 GB in the main process and 1.14 GB in a worker
    gds-compare: PASS, the 13 base layers are equal; 40 other layers reported

=========  ==========  ================  ========  ==============  ===========
layer      name        class             judged    polygons        area (um2)
=========  ==========  ================  ========  ==============  ===========
1/0        well        base              yes       0               0
2/0        fin         base              yes       0               0
7/0        Gate        base              yes       0               0
10/0       GCut        base              yes       0               0
11/0       Active      base              yes       0               0
12/0       Nselect     base              yes       0               0
13/0       Pselect     base              yes       0               0
16/0       LIG         base              yes       0               0
17/0       LISD        base              yes       0               0
18/0       V0          base              yes       0               0
88/0       SDT         base              yes       0               0
98/0       LVT         base              yes       0               0
100/0      BOUNDARY    base              yes       0               0
19/0       M1          metal             no        0               0
21/0       V1          metal             no        84              0.0272
20/0       M2          metal             no        419             0.4415
25/0       V2          metal             no        160             0.0518
30/0       M3          metal             no        643             2.2114
35/0       V3          metal             no        269             0.1162
40/0       M4          metal             no        419             8.9647
=========  ==========  ================  ========  ==============  ===========

Every other layer showed no difference: V4 to V8 and M5 to M9, the pin and label datatypes of every
metal, the well and substrate pin datatypes (1/251, 3/251), the die area (235/0) and the two layers
that the DEF reader adds for placement blockages (31/0) and regions (32/0). No label moved on any layer.

The revision touched M2 to M4 and V1 to V3, inside the layers that it may change. M1 shows no
difference, although the stage's wiring list names M1 for every rerouted net. A probe found 45 V1 cuts
added and 39 removed, and every one of them lies on M1 that both files hold, the cells' own M1. The
vias' M1 thus falls on existing metal, and the merged M1 is unchanged.

Bad inputs
----------

``make gds-base-compare-bad`` first wrote a plain copy of 1.1's file, which passed
(``PASS, the 13 base layers are equal``). It then moved the lowest, leftmost logic cell of the top
cell, the hold buffer ``hold41028`` (``BUFx2_ASAP7_75t_R`` at 12.636, 0.540 um), by 0.054 um in x. The
comparison refused that copy on 12 base layers, and LVT, which an RVT cell does not draw, stayed
equal::

    gds-compare: FAIL base layer well 1/0 differs in 1 polygon, 0.0073 um2, within (12.636, 0.270) to (12.690, 0.405) um
    gds-compare: FAIL base layer fin 2/0 differs in 10 polygons, 0.0038 um2, within (12.636, 0.280) to (12.690, 0.530) um
    gds-compare: FAIL base layer Gate 7/0 differs in 1 polygon, 0.0054 um2, within (12.653, 0.265) to (12.673, 0.535) um
    gds-compare: FAIL base layer GCut 10/0 differs in 4 polygons, 0.0095 um2, within (12.636, 0.248) to (12.906, 0.427) um
    gds-compare: FAIL base layer Active 11/0 differs in 4 polygons, 0.0175 um2, within (12.682, 0.297) to (12.914, 0.513) um
    gds-compare: FAIL base layer Nselect 12/0 differs in 1 polygon, 0.0073 um2, within (12.636, 0.405) to (12.690, 0.540) um
    gds-compare: FAIL base layer Pselect 13/0 differs in 1 polygon, 0.0073 um2, within (12.636, 0.270) to (12.690, 0.405) um
    gds-compare: FAIL base layer LIG 16/0 differs in 4 polygons, 0.0025 um2, within (12.636, 0.262) to (12.890, 0.416) um
    gds-compare: FAIL base layer LISD 17/0 differs in 10 polygons, 0.0130 um2, within (12.678, 0.270) to (12.918, 0.540) um
    gds-compare: FAIL base layer V0 18/0 differs in 15 polygons, 0.0048 um2, within (12.681, 0.261) to (12.915, 0.549) um
    gds-compare: FAIL base layer SDT 88/0 differs in 4 polygons, 0.0078 um2, within (12.678, 0.297) to (12.918, 0.513) um
    gds-compare: FAIL base layer BOUNDARY 100/0 differs in 1 polygon, 0.0146 um2, within (12.636, 0.270) to (12.690, 0.540) um
    gds-compare: FAIL, 12 of 13 base layers differ
    gds-compare: the comparison refused the moved cell on its base layers, as it must

M1 differed there too (20 polygons, 0.0224 um2) and the M1, well and substrate pin datatypes had
labels moved, all reported and not judged.

We also ran the script by hand on inputs that it must refuse, and each failed with exit status 1:

=============================================  =======================================================================
input as the new GDS                           result
=============================================  =======================================================================
a file that does not exist                     ``FAIL, the new GDS ... does not exist``
1.1's file cut after 5,000 bytes               ``FAIL, cannot read the new GDS ...: Unexpected end-of-file ...``
a text file                                    ``FAIL, cannot read the new GDS ...: Stream has unknown format ...``
the tile's GDS                                 ``FAIL, the new GDS's top cell is ring_tile, not monkfish_ring``
1.1's file with LVT (98/0) deleted             ``FAIL base layer LVT 98/0 is only in the old GDS (65983 polygons, 2625.8872 um2)``
1.1 against itself, one worker killed          ``FAIL, the comparison stopped: BrokenProcessPool: ...``
=============================================  =======================================================================

The first version of the script used Python's plain process pool, which replaces a worker that dies
and never returns its result, so a crash would have left the comparison waiting. We did not run that
case on it. The script now uses a pool that fails, as the last row shows. The first three rows ran on
the earlier version, whose reading of the files is unchanged. In the bad run the plain copy's line read
"moved by 0.000 um", and the next commit has the script say that it wrote a plain copy.

Cross-check
-----------

KLayout's own flat, tiled XOR (``strmxor -l -m -n 4 -p 50``) on 1.1's file and the moved-cell copy
named the same 13 layers as the script (the 12 base layers and M1), in 9 min. Its counts, which
are of merged flat polygons, were lower on GCut (3 against 4) and M1 (7 against 20), and equal on the
other layers. On 1.1 and 1.2 it named M2, V1, V2, M3, V3 and M4, as the script did, and no other layer,
in 11 min (1.27 GB). Its via counts equalled the script's (84, 160, 269), and its metal counts were
lower (106, 196 and 127 on M2, M3 and M4).

What was not checked
--------------------

- Label strings are not compared, only label positions.
- Layers outside the kit's layer properties and LEF/DEF map (31/0 and 32/0 here) and the pin and label
  datatypes are listed and not judged.
- The tile's own GDS (``build/ring_tile/final.gds``) was not compared separately. Its layout is inside
  the block's file and was compared there, in all eight places.
- The comparison reads the files as they were written. It does not rebuild either GDS from its DEF.
