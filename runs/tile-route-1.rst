tile-route-1: the tile through routing and GDS
==============================================

``make signoff-tile`` from the placed tile of place-2: clock tree, repair at SS and FF with every mode as
a scene, global and detailed routing on M2 to M6, antenna check, fill, GDS, and a Liberty view for each
corner, each written in a session of its own. Timing is extracted, one session for each mode and corner.

::

    cts: SS, WNS -4.1 ps, TNS -6.2 ps (2 ends), hold 12.2 ps, insertion 213.7 ps, skew 45.7 ps
    [INFO GRT-9038] Overflow: 24 tracks on 23 gcell edges, 0 edges short of tracks.
    route: 0 violations after repair
    route: 0 antenna violations
    final func: SS, WNS 11.2 ps, TNS 0.0 ps (0 ends), hold 17.3 ps, insertion 209.5 ps, skew 47.1 ps
    final func: FF, WNS 67.0 ps, TNS 0.0 ps (0 ends), hold 10.2 ps, insertion 119.3 ps, skew 29.8 ps
    final func: cells 15423, area 2967.5 um2, utilization 66.3%, SLVT 0 (0.0% of cells)
    final func: hold buffers 1919, 150.1 um2 (5.1% of cell area)

After the tree the path from ``ring_rst_early`` to ``eng_out_tvalid`` missed by 4.1 ps on placement
estimates, and closed once routed. The global router left 24 tracks of overflow on 23 edges with no edge
short of tracks, and detailed routing ended with no violation.

=================================  =======  ==================
figure                             place-2  tile-route-1
=================================  =======  ==================
cells (taps and fill aside)        12,158   15,423
cell area (um2)                    2,670    2,968
utilization                        59.8%    66.3%
WNS func at SS (ps)                +31.0    +11.2 (extracted)
hold at SS / FF (ps)               -5.5     +17.3 / +10.2
insertion / skew at SS (ps)        none     209.5 / 47.1
hold buffers                       none     1,919 cells, 5.1% of cell area
=================================  =======  ==================

Insertion (at most 350 ps in a tile) and skew (80 ps in a tile) are within their targets, as are SLVT
(0% of cells, at most 32%) and hold buffers (under 8% of cell area). The figures include the 5% derates,
so insertion and skew are upper bounds.

A first whole sign-off on this layout found three faults of the layout, mended before this run: two
V0.M1.AUX.3 markers from the router's own patches on M1 (detailed routing now starts at M2), 31 ports
that reached logic without a buffer (809 ports now get one), and the scan put in by layout, which the
configuration did not declare.
