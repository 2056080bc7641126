wide-hold-1: the derivative's hold buffers
==========================================

The derivative's first layout (wide-route-1, signed off in wide-so-1) carries 3,195 hold buffers,
269.9 um2 or 4.4% of the block's own cell area, against the standard's 1,018 (1.3%) and the 3.0% target.
They draw 0.73 mW, against the standard's 0.11 mW. wide-route-1 traced them by the end that each delays:
1,481 on the engine output ports, 697 at the macros' ``wd_in``, 516 at the bank registers' D pins (the
staging entries that the tiles' spill data loads) and 170 at ``u_tile6``'s ring inputs, against 278,
513, 5 and 0 in the standard. The engine outputs and the spill data leave the tiles' flops, and at FF
the tiles' flops lie 8 to 15 ps before the block's own flops on the global routes, where the standard's
lay after them. A port budget counts from a block register, so a tile clocked early pulls its outputs
under hold.

Attempts
--------

Both attempts were built from the floorplan in the main build folder with the released tile.

1. No hold margin before routing, at the tree stage and on global routes, so that only failing ends
   are padded there and the ECO stage pads the rest on extracted wires after the recovery stage has
   trimmed the tiles. The tree stage then stopped: its last aim left ``u_tile0`` 20.9 ps before the
   block's flops at FF, beyond the 15 ps at which the stage stops. The hold repair at the tree stage
   moves cells that the tree's last aim is judged with.
2. No hold margin on global routes alone (``route_hold_margin 0``), with the tree stage as released.
   The global route's repair still inserted 2,918 buffers, against 2,980 with the 10 ps margin, so
   almost every padded end fails outright on the global routes, with no margin. The ECO stage padded 4
   ends under its 13.7 ps. The recovery stage sized 4,876 cells down (none on the first layout), which
   cut the own cell area to 5,757 um2, so the 3,134 buffers (261.1 um2) are 4.5% of it.

==========================  =====================  ================  =================
figure                      first layout           attempt 1         attempt 2
==========================  =====================  ================  =================
hold buffers, area          3,195, 269.9 um2       tree stage        3,134, 261.1 um2
share of own cell area      4.4%                   stopped           4.5%
setup at SS, router         +40.6 ps                                 +27.1 ps
hold at FF, router          +13.7 ps                                 +13.8 ps
tiles at FF after the ECO   -4.8 to +9.4 ps                          -4.2 to +9.0 ps
tiles at SS after the ECO   +3.8 to +10.9 ps                         +4.0 to +10.5 ps
==========================  =====================  ================  =================

What limits it
--------------

The buffers answer real hold misses on the global routes, so no margin setting removes them. They
follow the tiles' clock offset at FF, and the derivative's tiles lie 10 to 16 ps earlier against the
block's flops at FF than at SS off the tree (u_tile0: +2.0 ps at SS, -13.6 ps at FF after the tree
stage). Within the 10 ps offset limit at SS, such a split leaves a tile at FF up to 6 ps early at best.
clock-offset-1 finds that wire on the tiles' side makes a tile later at FF against SS by about 0.48 ps a
ps of wire, and cells by their lighter loads; a third attempt would move the tiles' clock pins onto
earlier tree nets through longer wires, which the tree stage's aim does not yet offer as candidates.

Not done
--------

- The split on the derivative was not taken apart with the clock-offset trace.
- The third attempt was not made.
