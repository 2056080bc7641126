place-2: both levels placed at SLOT_DEPTH 7
===========================================

``make top-report flow-report`` from a clean build folder: the tile through synthesis, floorplan, scan
swap, power grid and placement with stitched chains, then its placed views, and the block through the
same stages with eight tile instances. Clocks are ideal and wires estimated, at SS.

Tile
----

::

    outline: cells 2612.3 um2, core 54.810 x 82.350 um, utilization 0.579
    scan: 5561 flops swapped for scan flops
    scan: chain 0 has 1390 flops ... chain 3 has 1391 flops
    [INFO DPL-0009] Utilization: 59.8%
    timing: mode func, worst setup slack 31.0 ps, TNS 0.0 ps, worst hold slack -5.5 ps
    cells: 12158, area 2670.4 um2, RVT 11926, LVT 232, SLVT 0 (0.0%)
    path: slack 31.0 ps, levels 4, from ring_rst_early to eng_out_tvalid
    path: slack 35.6 ps, levels 4, from ring_rst_early to eng_in_tready
    path: slack 132.7 ps, levels 10, from ring_rst_early to u_injection_queue.head_dest_onehot[0]/D
    timing: mode shift, worst setup slack 4229.9 ps, TNS 0.0 ps, worst hold slack -5.5 ps

The two worst paths run from the ``ring_rst_early`` pin to the ready and valid outputs, which it gates so
that they fall as soon as the ring reset asserts. Each pays both port budgets (350 ps in, 420 ps out),
which is the tile's share of a real path from the block's reset distribution to an engine pin. The worst
path between registers has 132 ps.

Block
-----

::

    outline: die 281.880 x 293.220 um, tile 56.970 x 84.510 um, spine 96.510 to 196.510 um
    outline: bank 56.970 um wide, 23.530 um between its macros
    [INFO DPL-0009] Utilization: 67.3%
    timing: mode func, worst setup slack 63.7 ps, TNS 0.0 ps, worst hold slack -5.0 ps
    path: slack 63.7 ps, levels 17, from u_ring_registers.count_q[672] to u_ring_registers.count_q[702]
    path: slack 66.4 ps, levels 21, from u_ring_registers.delivered_q[2] to u_ring_registers.count_q[222]
    timing: mode shift, worst setup slack 543.6 ps, TNS 0.0 ps, worst hold slack -5.0 ps
    path: slack 543.6 ps, levels 7, from u_tap.tdo to tap_tdo
    ci: clean in mode func / shift / capture / mbist

capture and mbist read as func. The worst paths are the 32-bit event counters of the register block,
which hold 64 ps. The utilization figure counts the spine's own cells in the rows between the fixed tiles
and macros.

A failed step on the way
------------------------

A first version of the shift constraints gave the three reset pins an input delay on ``ring_clk``. The
paths from ``trst_n`` into the TAP's asynchronous resets were then timed against the falling edge of
``tck`` and missed by 4,158 ps (TNS -684 ns). The tester holds TRST asserted through scan, which the
constraints now say by case analysis, and the check came clean.

Not done
--------

No clock tree, hold repair, routing, extraction or FF corner. The -5 ps of hold are direct engine-input
paths into the tiles with a minimum input delay of 0, before any tree.
