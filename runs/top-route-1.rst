top-route-1: the block through routing and GDS
==============================================

``make TOP_TILE_STAGE=final top-route top-gds top-final-report`` with the routed tile's views (SS and FF
Liberty, LEF and GDS of tile-route-1). The placed tile's view has no clock tree inside, so a tree
balanced at the flops looked about 170 ps out of balance against it, and the block waits for the routed
tile instead.

Fixes found on the way
----------------------

- Placement had put 1,544 buffers between tile pins and engine ports, legalized up to 40 um away in the
  channels. They are removed at the clock tree stage and the 4,128 engine nets are kept from repair.
- Hung on a leaf net, the SRAM clock pins failed hold at FF on about 1,000 ends. Each macro now has its
  own BUFx8 on the register tree, on the net whose arrival comes closest to 65 ps ahead of the mean flop.
- In shift, ``fab_clk`` and ``ring_clk`` are one synchronous pair. Nine buffers at the ``fab_clk`` root
  bring its flops from 130 ps to 356 ps, which removed a -196 ps hold miss.
- Setup repair on global routes added 9,242 buffers chasing ``scan_in[22]`` and ``scan_in[23]`` and
  congested the routes, so it now sizes cells only.
- 22 signal pins sat on the spine's M6 straps, and the router could not reach them (DRT-0073). They are
  moved along their edge clear of the straps.

Results
-------

==========================  ===================  ====================
stage                       setup SS / hold FF   overflow
==========================  ===================  ====================
clock tree, repaired        +1.6 / -3.9 ps
global route, repaired      -10.4 / -3.4 ps      96 tracks, none short
routed, extracted           +15.2 / +2.1 ps      0
==========================  ===================  ====================

================  =========================  =========================
mode              SS WNS / TNS / hold (ps)   FF WNS / TNS / hold (ps)
================  =========================  =========================
func              +15.2 / 0 / +9.6           +236.6 / 0 / +2.1
shift             +606.7 / 0 / -15.6         +788.8 / 0 / +2.1
capture, mbist    +15.2 / 0 / +9.6           +236.6 / 0 / +2.1
================  =========================  =========================

==========================  =====================  =====================
clock arrival from the pin  SS (ps)                FF (ps)
==========================  =====================  =====================
tile pins (budget 245)      145 to 174             91 to 109
tile flops                  301 to 359             180 to 218
top flops                   295 to 388             179 to 229
SRAM clock pins             233 to 312             143 to 189
skew at the flops           47 (budget 100)        27
==========================  =====================  =====================

The latest flop is at 388 ps against 595. Hold buffers are 4.8% of the block's own cell area and no cell
is SLVT. The tile flops' arrivals add the tile's view to the block's tree, so they are this run's own
reckoning, not flat timing.

Open
----

- 78 router violations on M4 to M6 (33 shorts, 26 spacing, 17 end-of-line, 2 corner) at the tiles'
  west and east M6 pins, hemmed in by the strip that keeps M7 off the tile edges.
- 14 slew misses on ``test_mode`` (up to 438 ps against 320), whose port buffer drives the whole net.
- A hold miss of -15.6 ps at ``tap_tdo_en`` in shift at SS, whose port buffer is kept from repair.
- The fakeram macro has no layout in the kit and stays an empty cell in the GDS. No sign-off, DRC or
  LVS was run on the block.
