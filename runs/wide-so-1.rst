wide-so-1: the derivative's first sign-off, to measure its ECO hold margin
==========================================================================

The derivative of wide-route-1 was taken through the ECO stage with a provisional hold margin of 13.1 ps
(the hold goal and 1 ps, with no allowance for the two timers), then to GDS and the routed reports, and
signed off whole (``signoff run signoff/monkfish_ring_wide.toml -j 10``, without ``--release``). The
layout was built again from the floorplan for it, since the settings file changed, in a build folder of
its own with Release 1.4's routed tile and the standard tile's sign-off run.

Verdict
-------

30 checks passed and the record failed, since ``runs/signoff.csv`` has no row for the derivative yet::

    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for monkfish_ring_wide: run once with --record, and commit it
    SIGNOFF FAIL monkfish_ring_wide (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

===============================  ==================  =====================
figure                           sign-off            the router's reports
===============================  ==================  =====================
setup at SS, every mode          +47.4 ps            +40.6 ps (func)
hold at FF, every mode           +13.1 ps            +13.7 ps
power, saturated window          116.23 mW           (goal 116.5 mW)
hold buffers                                         3,195, 269.9 um2, 4.4% of own cell area
MBIST session (bench)            4,078 cycles
===============================  ==================  =====================

The DRC deck ran on 174 of the 870 windows, as for the standard block.

The hold margin
---------------

Sign-off's worst hold at FF, +13.1 ps, is a register-to-register path in the ring registers
(``cfg_class2_fill[0]`` to ``cfg_class2_fill[3]``), 0.6 ps below the router's worst, +13.7 ps, in its
session of FF alone. The ports count from a register that each timer chooses: sign-off took
``u_bank1.g_stop[1].g_entry[0].entry_q[120]``, the router's FF session ``entry_q[82]`` of the same entry,
and timed in the router the two clock pins lie 0.5 ps apart (240.6 and 241.2 ps, mean of early and late
rising arrival). On the standard block the two choices lay 2.2 ps apart (block-hold-1). The ECO stage's
margin for the derivative is therefore 12.1 + 0.6 + 1.0 = 13.7 ps.

Power by group
--------------

``scripts/power_breakdown.py`` on this run, against the standard's release-8 run at 1.06 GHz:

======================  ==========  ==========
group (mW)              standard    derivative
======================  ==========  ==========
clock                   1.540       1.428
registers               2.174       2.086
combinational           7.353       7.341
hold buffers            0.110       0.725
SRAMs, Liberty          23.852      11.926
SRAMs, macro_mw         32.000      16.000
tiles                   76.729      76.729
total                   143.757     116.235
======================  ==========  ==========

Each ``fakeram7_256x256`` counts 6.981 mW (2.981 mW of its view and 4 mW), as each ``fakeram_256x128``
does. The spine's own logic draws 0.41 mW more than the standard's, and the hold buffers 0.62 mW more:
the goal's 0.66 mW for the new bank wiring is nearly spent on hold buffers, and the 3.0% hold-buffer
target is missed (4.4%). wide-route-1 traces the buffers to the tiles' early flops at FF at the global
route's hold repair.

Not done
--------

- The own checks (chains, cell shares, IR drop in shift, flat timing, the MBIST netlist run) were not
  run on this layout.
- The ECO stage of this layout, with its provisional margin, is not the one that is kept.
