tile-place-1: first tile placement
==================================

The first placement of ``ring_tile`` (``SLOT_DEPTH`` 6, RTL as it stood during bring-up) sized the core
from the synthesized area at 58%. Scan then replaced every flop by its scan twin, which is larger, and
repair added buffers.

::

    outline: core 48.924 x 73.440 um from 2,084.5 um2 at 58%
    placed: 11,530 cells, 2,520 um2, utilization 70.7%
    timing: mode func, worst setup slack 82.2 ps, TNS 0.0 ps, worst hold slack -5.4 ps
    path: slack 82.2 ps, levels 13, from u_spill_port.refillable[0] to refillable[7]

Flops are about three quarters of the tile's area, so swapping them moved the utilization from 58% to
71%, far from the starting utilization that the requirements set. We changed the floorplan stage to count
each flop at the area of its scan twin. In place-2 the outline is 54.81 x 82.35 um of core at 57.9%,
and placement ends at 59.8%.

=============================  ============  =======
figure                         tile-place-1  place-2
=============================  ============  =======
core outline (um)              48.9 x 73.4   54.8 x 82.4
utilization after placement    70.7%         59.8%
worst setup slack, func (ps)   +82.2         +31.0
=============================  ============  =======

The slack in place-2 is lower for another reason: the tile's ready and valid outputs are now gated by
``ring_rst_early``, and that path from input to output is the worst one (see place-2).
