block-trim-1: tile clock offsets and hold buffers on the routed block
=====================================================================

The block of Release 1.3 with the final 1.3 tile was taken from its routed database through the
recovery and ECO stages again, in build ``/var/cache/monkfish/b13_trim`` (branch ``wip13-trim``), with::

    make TOP_TILE_STAGE=final TOOLS_THREADS=4 top-eco top-final-report

The build started as a copy of the lib, ring_tile, monkfish_ring and tree folders of
``/var/cache/monkfish/b13_int``, which holds main's flow on the same tile. Only the recovery and ECO
stages ran again. The tile views were written again because that build had no stamp for them yet, and
they came out equal to the copied ones byte for byte.

Why the tiles drift
-------------------

The tree stage aims each tile on global routes. On the extracted wires every clock arrival is earlier,
but not by the same amount. The block's own flops come about 32 ps earlier at SS, while the tile pins
come only 17 to 29 ps earlier, because the last 190 ps of a tile's insertion come from its view, which
extraction does not change. The tiles therefore always end later. Lines of a session on
``route.odb`` that timed both parasitics in turn, in ps:

=======  ============  ============  ==================  ==================
tile     pin arrival,  pin arrival,  offset SS / FF,     offset SS / FF,
         global        extracted     global routes       extracted
=======  ============  ============  ==================  ==================
u_tile0  228.2         208.9         +6.5 / -1.5         +19.3 / +6.2
u_tile1  224.6         203.5         -0.9 / -2.8         +9.6 / +4.1
u_tile2  225.0         196.0         +0.6 / +1.9         +3.7 / +2.0
u_tile3  225.1         196.0         +0.5 / +2.0         +3.5 / +2.0
u_tile4  225.9         197.0         +4.3 / +4.1         +7.6 / +4.5
u_tile5  225.2         196.6         +3.3 / +3.3         +7.0 / +4.1
u_tile6  223.4         203.7         +1.8 / -0.4         +14.3 / +8.2
u_tile7  222.6         204.0         +6.4 / -0.4         +18.6 / +8.2
=======  ============  ============  ==================  ==================

The block's own mean flop moves from 414.8 to 382.6 ps at SS and from 255.1 to 231.4 ps at FF. The
tile pins' own nets are short (2.3 to 30.6 um behind their drivers), and the extracted delay from the
driver's input to the pin lies 0.4 to 3.4 ps under the estimate. The difference lies in the trunk.
Tiles 0, 6 and 7 hang from ``clkbuf_2_0__f_ring_clk`` and tile 1 from ``clkbuf_3_0_0_ring_clk``.
Their drivers' inputs come 15 to 20 ps earlier on the extracted wires, against 28 ps for the drivers
of tiles 2 to 5. The drift is always towards later tiles, 3 to 13 ps at SS and 0 to 9 ps at FF
here. With 1.2's tile it was 1.5 to 8.4 ps at SS from the tree stage's end to the final wires
(block-recovery-1). Its size follows the branch.

The trim
--------

The recovery stage now measures every tile on the extracted wires after its own routing, with the tree
stage's measure, and trims the cells that serve the tile alone (the tree cells from the tile pin up to
the first net that fans out). Each step tries every other BUFx2 to BUFx16f master of both thresholds
on each of those cells, and keeps the one that brings the tile nearest to the 3 ps aim at both corners.
Tiles within 2 ps of the aim are left alone. The changed cells are legalized and their nets routed
again, the wires extracted and the tiles measured once more. The stage stops before saving its
database when a tile lies more than 10 ps off at either corner::

    recover_trim1: u_tile0 clkbuf_aim3_u_tile0_1 from BUFx2_ASAP7_75t_L to BUFx10_ASAP7_75t_L, +6.3 / +0.2 ps
    recover_trim1: u_tile0 clkbuf_aim3_u_tile0_0 from BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, +5.7 / +0.9 ps
    recover_trim1: u_tile7 clkbuf_aim2_u_tile7_0 from BUFx2_ASAP7_75t_L to BUFx5_ASAP7_75t_L, +4.7 / +2.2 ps
    recover_trim1: 6 clock cells changed
    recover_trim1: 0 violations after detailed routing
    recover: every tile's flops within 10.0 ps of the block's own flops

Six cells changed size, all in the L threshold. A second round found nothing left to trim. The
offsets after routing again lay within 0.6 ps of those that the trim predicted on the old wires.
``u_tile1`` stays at +9.6 ps at SS, because its chain is a single BUFx12f and no other master brings it
nearer.

``make top-recover-offset-bad`` runs the recovery stage on a copy of ``route.odb`` with tile views
whose clock insertion is 30 ps longer. The trim takes back part of it, and the stage stops as it must::

    recover: offset of u_tile0, SS +21.3 ps, FF +22.8 ps
    recover: tile flops off the block's own flops by more than 10.0 ps: u_tile0 +21.3 ps at SS, ...
    flow: the recovery stage refused tile views shifted by 30 ps, as it must

The hold buffers
----------------

With the trim alone (run 1 below) the ECO stage still found 1,687 hold ends and inserted 3,616
buffers. Every one of those ends was in mode shift, capture or mbist at FF. Mode func at FF had no end
under the 10 ps margin. The routed stages read those modes after extracting the wires, and extraction
fills in only the scenes that exist at the time, so those modes were timed without wires. In
``capture_FF`` the clock reached ``u_tile0/ring_clk`` at 72.1 ps, against 135.7 ps in ``FF``. The ends
were engine inputs into the tiles (1,357) and refill data from the banks into the tiles (244). Both
routed stages now extract again once every scene exists. The modes then keep the margin everywhere
before the ECO stage (hold at FF +11.8 ps in every mode). The router's hold repair then found no end
under the margin, and padded 274 ends that it judged too narrow for coupling and variation, with 285
buffers.

Figures
-------

Offsets in ps, SS / FF, from the ``eco: offset of`` lines of the final extracted wires. Runs 2 and 3
gave the same offsets:

=======  ==================  ==================
tile     main (b13_int)      trimmed (b13_trim)
=======  ==================  ==================
u_tile0  +19.3 / +6.2        +6.3 / +1.3
u_tile1  +9.6 / +4.1         +9.6 / +4.1
u_tile2  +3.6 / +2.0         +3.7 / +2.0
u_tile3  +3.5 / +2.0         +3.5 / +2.0
u_tile4  +7.7 / +4.6         +2.6 / +2.0
u_tile5  +7.0 / +4.1         +2.0 / +1.7
u_tile6  +14.3 / +8.2        +4.0 / +3.1
u_tile7  +18.6 / +8.2        +4.8 / +2.3
=======  ==================  ==================

==============================  ==============  ==============  ==============  ==============
figure                          main (b13_int)  run 1, trim     run 2, trim     run 3, run 2
                                                                and extraction  and slew list
==============================  ==============  ==============  ==============  ==============
ECO hold ends under margin      1,847           1,687           0               0
ECO hold buffers                3,806           3,616           285             285
final hold buffers              5,254           5,064           1,733           1,733
hold share of own cell area     6.6%            6.3%            2.27%           2.27%
own cell area (um2)             6,316.9         6,297.3         6,038.7         6,039.1
setup SS, worst mode            +4.2            +3.6            +32.8           +32.7
hold FF, every mode             +13.2           +13.2           +13.2           +13.2
hold SS, every mode             +36.7           +36.7           +35.8           +35.8
recovery stage time             82 s            3.3 min         3.0 min         3.1 min
ECO stage time                  71 s            63 s            61 s            57 s
==============================  ==============  ==============  ==============  ==============

Setup and hold are the ``final MODE`` lines of ``make top-final-report``, one session a mode and corner.
The share is from ``make check-cell-shares CHECK_JOBS=2`` after runs 2 and 3, which passes the 3.0%
target (``shares: monkfish_ring hold target 2.27% of cell area (at most 3.0%) PASS``). The times come
from the logs' dates. The eight final reports took 33 to 39 s. The logs of runs 1 and 2 are kept in
``run1_logs/`` and ``run2_logs/`` of the build, and the build holds run 3.

Sign-off's slack and electrical subsets ran on the final database of run 2 after ``make tree``::

    signoff run signoff/monkfish_ring.toml --only slack,electrical -j 3 --out build/signoff/trim_slack_1 -D build=build

Slack passed in every mode (90 of 90 items), with setup +36.5 ps and hold +13.0 ps. Electrical failed
on slew at SS in every mode (21 of 25 items)::

    fail slew/func/SS: 6 pins over; worst _23013_/A1 0.3695 ns (at most 0.32), _28134_/A1 0.3664 ns (at most 0.32)

The six pins are the driver and five loads of net ``_12329_``, an INVx1_ASAP7_75t_R (``_23011_``)
driving 130 um of wire (21.3 fF in the flow's extraction, 20.0 fF in sign-off's). Its input is
``net40140``, the output of ``split_2``, one of the recovery stage's buffers on ``test_mode``. The
same cells and nets stand in the final netlist of ``b13_int``, so they do not come from this change.
That build has no sign-off run to compare with. On its own extracted wires the flow read 0 ps at the
inverter's output and 83 ps at ``_23013_/A1``, and reported no pin over the limit, so neither routed
stage repaired the net. ``test_mode`` is held by case analysis in every mode, and the flow's timer
gives a constant net no slew. In a session on the final database with the case analysis on
``test_mode`` lifted, the flow listed exactly these six pins (387.3 ps at ``_23013_/A1``).

The recovery stage now lists the nets over the slew limit with ``test_mode`` and ``scan_en`` free of
case analysis, and splits ``_12329_`` as well as ``test_mode`` (run 3)::

    recover: 2 nets over the slew limit split behind 12 buffers

The same sign-off subset on the final database of run 3 (``--out build/signoff/trim_slack_2``)
passed both checks. Slack passed 90 of 90 items, with setup +36.5 ps and hold +13.0 ps. Electrical
passed 25 of 25 items.

What the tree stage could take from this
----------------------------------------

The drift has one sign but a spread of 10 ps across the tiles, and it follows the trunk branch, so a
single shift of the aim would leave the spread. A trim on the extracted wires covers it. If the tree
stage should allow for it, it could scale its estimate of each tree net by the ratio that extraction
gives on a routed database of the same tree, or aim each tile lower by the drift of its branch.

Not done or open
----------------

- ``u_tile1`` keeps +9.6 ps at SS, 6.6 ps off the aim. A trim that also moves the tile pin to another
  tree net was not tried.
- The modes' port references are still chosen while their scenes have no wires, since the constraints
  are read before the second extraction. ``at_mean_arrival`` picks ``_00000000000234a2_p_Pin`` in
  shift, capture and mbist, against ``_00000000000234da_p_Pin`` in func. Sign-off reads each mode on
  its own parasitics.
- The 285 hold buffers of the ECO stage pad ends that keep the margin. Which ends they are, and
  whether sign-off needs them, was not looked at.
- The bad input was run twice. The first run, through ``make top-recover-offset-bad``, refused the
  shifted views as shown above, with the recovery script from before the second extraction. The second run, with
  the final script, was started with ``TOOLS_THREADS=3``, which changes the synthesis stamps. Make then
  synthesized the tile and the block again before it ran the stage, and it was stopped. Its
  orphaned stage session ran to the end and stopped with the same message and without a database. The
  netlists written again were equal to the old ones byte for byte, and the old synthesis stamps were
  put back. The bad input was not run again after the slew list changed (run 3).
- The GDS was not written again (``top-gds`` was not run), and the tree stage's aim was not changed.
