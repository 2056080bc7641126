power-1: power and drop over the saturated window
=================================================

The IR limits are shares of 3% at 1.25 times the saturated ring's power. Sign-off averaged power over
the whole ``workload`` run, warm-up, short stall and drain included, so it understated saturated power.
Both configurations now give ``[power]`` the window that the run prints for its 4,000 cycles of
saturated neighbour traffic (``from_ns = "window_start_ns"``, ``to_ns = "window_end_ns"``, 777.3 to
4,549.3 ns)::

    PASS  power        3 of 3 items passed
            note: activity is counted from 777.3 to 4549.3 ns of the run's 5982.69

To tell the window from the block's new layout (flat-3), we also ran ``--only power,ir`` on the new block
with a copy of its configuration that has no window, not committed. Both block runs count each tile at
the 10.24 mW of its windowed run.

=======  ==================================  ==========  ================  ===========
level    run                                 power (mW)  IR drop           limit
=======  ==================================  ==========  ================  ===========
tile     signoff-3, whole run                9.93        0.32%             0.6%
tile     signoff-4, window                   10.24       0.326%            0.6%
block    signoff-top-4, old layout, whole    147.7       1.03%             1.8%
block    new layout, whole run, no window    148.8       1.447% (VSS)      1.8%
block    signoff-top-5, new layout, window   149.1       1.447% (VSS)      1.8%
=======  ==================================  ==========  ================  ===========

The window raised the tile's power by 3.1% and its drop by 0.006 points. At the block it added
0.3 mW and left the drop where it was. The block's rise in drop, from 1.03% to 1.45%, came with the new
layout, not with the window: the worst point is now on VSS, at the spine's clock buffer
``clkbuf_leaf_83_ring_clk`` (215.5, 192.8 um), and the drop in scan shift has its worst VSS point on
the same row (checks-2). We have not traced that row's VSS feed further. Both drops stay within their
shares, and together with the tile's 0.326% the two levels take 1.77% of the 2.4% at saturated power.

The macros count at 4 mW each and the SRAM's power comes from its typical view, so the block's figures
are estimates.
