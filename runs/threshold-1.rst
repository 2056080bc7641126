threshold-1: the block's faster-threshold cells given their slower twins
=========================================================================

Release 1.3 at db5a0d9 missed the block's power target of 143.3 mW by 0.02 mW (signoff-top-8,
release-5). This record gives the fourth attempt, which the ECO stage now makes.

Why
---

The block's own cells draw 11.30 mW in signoff-top-8's power table. Of its 2,781 cells of the faster
threshold (``*_ASAP7_75t_L``) that are not fill, taps or tie cells, 1,289 are setup repair buffers
(``rebuffer*``, ``max_length*``, ``load_slew*``) drawing 1.305 mW, 954 are synthesized gates (0.003 mW),
328 are the clock network (1.529 mW), 186 are registers (0.287 mW) and 24 are port buffers. The clock
network is sized by the tree stage and held by the offset checks. The kit's TT Liberty gives the faster
buffers more internal energy than their slower twins at the same point of the table: for ``BUFx16f``,
at the third load of its rise table, 1.494 against 1.452 at the first input slew, 1.462 against 1.407
at the third and 1.698 against 1.406 at the fifth (3% to 21%), and leakage at TT is small (0.015 mW for all the block's own cells). The two flavours have the same LEF
outline and pins; they differ only in the threshold layers of their obstructions. A swap therefore needs
no new wire, and the extraction of the routed wires still holds after it.

Routing repair chose these cells for setup, so the swap is made only where setup keeps its margin.

What the ECO stage does
-----------------------

After the routed hold repair and the fill, on the extracted wires with the four modes at SS and FF,
``recover_thresholds`` in ``flow/top_eco.tcl`` takes each faster-threshold cell that is not on a clock,
not sequential, not marked dont_touch, not a port buffer, lockup latch, spare or hold buffer, and whose
output keeps 40 ps of setup (6 ps above the stage's worst end and 10 ps above the block's goal). From the
most slack down, it gives each its slower twin, and takes the swap back if setup through the cell falls
under 40 ps or hold through it falls under the lower of its value and 20 ps.

Runs
----

- A scratch trial of the same procedure on signoff-top-8's final database (build ``b13_main``, margin
  40 ps, without the hold condition) swapped 1,815 of 2,271 candidates in 29 s. Setup at SS stayed at
  +33.8 ps in the stage's own timing; hold at FF moved from +13.2 to +13.0 ps; no slew or capacitance
  limit was broken.
- A scratch power session of our own read that trial database and the final one with the kit's TT
  Liberty, signoff-top-8's TT parasitics and its saturated-window activity. Internal power fell by
  0.052 mW and leakage by 0.005 mW. (The session's switching power is not comparable with sign-off's,
  since it sets port activity its own way; the difference between the two databases is what was read.)
- The ECO stage of e4956ab on the same routed database (``make TOP_TILE_STAGE=final
  build/monkfish_ring/final.odb`` in ``b13_main``, 4 threads) gave::

      eco: 2226 cells of the faster threshold keep 40.0 ps of setup
      eco: 1770 cells take the slower threshold, 456 keep the faster for their setup or hold
      eco: SS, setup WNS 33.8 ps, TNS 0.0 ps (0 ends), hold WNS 35.8 ps, TNS 0.0 ps (0 ends)
      eco: FF, setup WNS 265.6 ps, TNS 0.0 ps (0 ends), hold WNS 13.0 ps, TNS 0.0 ps (0 ends)
      eco: 0 max_slew violations after

  The hold condition judges each cell's own pins, and FF hold still moved from +13.2 to +13.0 ps
  elsewhere, most likely through the smaller input load that a swapped cell gives its driver's other
  loads. We did not trace it.

The sign-off figures of this database are in release-6, which built it from a fresh clone.

Not done
--------

- The registers of the faster threshold (0.29 mW) were left as they are, since their clock pins load
  the tree that the offset checks hold.
- No cell of the tile was swapped; the tile meets its own target.
