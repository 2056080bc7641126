top-route-3: engine port buffers, and chains stitched by clock gate
====================================================================

``make TOP_TILE_STAGE=final top-eco top-gds top-final-report`` with the tile of tile-route-2. The block's
second sign-off run (signoff-top-2, on the block of the same flow before these changes) failed its
electrical check on 4,034 engine ports that met the tile pins with no buffer between. Three runs in a
scratch build folder led to the layout in ``build/``, which the last of them equals figure for figure.
Each took about 7 minutes from synthesis to GDS on four threads.

Runs
----

- Engine port buffers. Each engine port gets a port buffer like every other port. With the tile rows 2 um
  from the block edge there were no rows between a port and its tile, so the rows now stand 4.16 um from
  the north and south edges, which leaves 8 rows beside the tile's 2 um halo. The block grows to
  281.88 x 297.54 um. The run met setup, but shift missed hold by 29.3 ps on ``scan_in[22]`` into a
  ``fab_clk`` flop of the register block, which the ECO could not mend, since at speed the same path
  was the worst setup path, at +13.8 ps. Its input delay counts from a ``ring_clk`` register's latency,
  which the crossing's bound of 943 ps does not ignore.
- fab_clk flops last, SRAM clock reach of 80 um. A chain now puts its ``fab_clk`` flops after its
  ``ring_clk`` flops, so every scan input feeds a ``ring_clk`` flop. Within 40 um, some SRAM clock
  buffers found only leaf nets and landed up to 131 ps from their aim; within 80 um every macro came
  within 20 ps. Timing met in every mode, but hold buffers reached 7,393, 9.8% of the block's own cell
  area, against a limit of 8%. Most sat on the shift paths of the bank controllers' entry registers,
  where consecutive flops of a chain lay behind different clock gates.
- Chains by clock gate. Each chain takes its flops one clock gate at a time. Hold repair after the tree
  needed 65 buffers instead of 1,114, and the block ended with 1,090.

Results
-------

==============================  =================  =================  =================
figure (routed, one corner)     port buffers       fab_clk last       by clock gate
==============================  =================  =================  =================
setup WNS, SS (ps)              +13.8              +21.7              +32.8
hold WNS, FF (ps)               +12.8              +13.5              +14.4
hold WNS, shift at SS (ps)      -29.3              +37.8              +40.2
hold buffers, own cell area     7.4%               9.8%               1.4%
own cells                       45,659             46,490             43,490
router violations               0                  0                  0
slew violations                 0                  0                  0
==============================  =================  =================  =================

All four modes give the same setup and hold at each corner, the shift setup aside (+587.8 ps at SS).
At SS the tile pins receive the clock at 136.7 to 164.7 ps with derates, the block's flops at 293.9 to
384.1 ps and the SRAM clock pins at 240.7 to 287.2 ps, 77.6 ps ahead of the mean flop on average. The
skew at the flops is 48.5 ps at SS and 26.5 ps at FF in the flow's reckoning, which adds each tile's
insertion from its view. Flat timing measures them through the tiles (flat-1).
