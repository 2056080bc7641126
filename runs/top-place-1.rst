top-place-1: first block placement
==================================

The first placement of ``monkfish_ring`` used a placed tile as its abstract and failed in four ways.

Tile pins off the block's tracks
--------------------------------

The macro placer refused the tiles (MPL-0005). The lower row is turned by 180 degrees, so a pin at
offset u from a tile's edge lands at x + W - u. With the kit's stock tracks, M3 and M5 (and M4 and M6)
cannot both land on track after the turn. We moved M5 to an x offset of 0.015 um and M6 to a y offset of
0.020 um, in one track file that both levels read. The placer then snapped every tile onto the tracks.

Reset pin to AHB read data
--------------------------

::

    path: from fab_rst_n through 6 gates to ahb_hrdata[0], slack -554.2 ps

The ``STATUS`` register read the ring reset as seen in the fabric domain straight from its synchronizer,
whose test-mode bypass is the pin, and synthesis merged the bypass into the read multiplexer, where case
analysis on ``test_mode`` could no longer cut it. ``STATUS.RING_RESET`` is now read through a register.

Reset pins in the test modes
----------------------------

Shift and capture timed the reset pins as asynchronous inputs bounded by one ring period, and 74 paths
from ``trst_n`` through the bypass into the MBIST sequencer missed by up to 176 ps. In capture the tester
holds the reset pins released, so they are now constant there. In shift the tester holds TRST asserted
(the TAP has no scan chain) and drives the other two in step with the shift clock.

Constant tile outputs
---------------------

Bits 255 and 248 of a tile's delivered and spilled records are 0 by the interface, so the tile's timing
view has no arc to them, and 48 block ports and staging registers were unconstrained endpoints. The
block's constraints now carry the constant to them by case analysis.

Result
------

==========================  ===========  =================================
figure                      top-place-1  place-2
==========================  ===========  =================================
WNS, func (ps)              -554.2       +63.7
WNS, shift (ps)             -553.4       +543.6
TNS, shift (ps)             -8,619.6     0
unconstrained endpoints     48           0
==========================  ===========  =================================
