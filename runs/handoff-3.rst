handoff-3: Release 1.3's hand-off against 1.2's
===============================================

``make handoff`` wrote both levels' views from 1.3's final databases and read them back: ``handoff:
ring_tile PASS`` and ``handoff: monkfish_ring PASS``, with MBIST on the final netlist at 5,239 cycles
reading IDCODE 0x24D5_2001 and the stuck-cell session failing macro 5 at address 0.

``make handoff-lef-compare`` built 1.2's views from ad1bd20 in ``build/release-1.2`` and compared each
level's LEF::

    lef: ring_tile PASS outline, pins and supply pins equal 1.2's
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.2's

No obstruction changed. ``make handoff-lef-compare-bad`` refused the tile's LEF with ``eng_in_tvalid``
moved by 0.144 um and with its M6 obstruction taken out, as it must.

``make handoff-lib-compare`` listed the block's SS model against 1.2's (4,220 ports in both, 43,887
values). The AHB read data did not come back to 1.1's timing:

=================  ===========  ===========  =======
``ahb_hrdata``     1.2 (ps)     1.3 (ps)     change
=================  ===========  ===========  =======
bit 1, cell_rise   1,344.3      1,343.3      -1.0
bit 0, cell_rise   1,272.3      1,222.8      -49.4
bit 2, cell_rise   1,130.3      1,412.7      +282.5
bit 5, cell_rise   1,205.8      1,092.6      -113.2
=================  ===========  ===========  =======

The other read-data bits lie between these, and their output transitions rose by up to 223 ps. The
read data has no timing-driven placement at the block, whose AHB paths keep most of their 1.25 ns
budget, so its cells land where the placer puts them. The engine setup arcs fell by 54 ps on average
(-203 to +15 ps), and the TAP's minimum period fell by 77 ps. The full list is
``build/handoff/work/release/monkfish_ring_ss.txt``.
