drop-1: the VSS rail above the SRAM halo
========================================

The block's static drop at saturated power rose from 1.03% to 1.45% with the relayout of flat-3, at the
spine's clock buffer ``clkbuf_leaf_83_ring_clk`` (power-1). We traced it to a single rail. The first VSS
rail above the macros' halo, at y = 192.78 um, had no via to the M5 straps over any of the eight macros,
so it drew its current along the rail from the straps beside them. The relayout moved the clock buffer
one row down onto that rail. The grid now keeps its straps 1.9 um from each macro's north edge, which
gives the rail its vias, and the block's drop is back to 1.048%.

Runs
----

Three layouts were judged by ``signoff run signoff/monkfish_ring.toml --only power,ir``, each with its own
folder, and their drop maps (``VSS.voltage.csv``, ``VSS.current.csv``, ``VDD.*``) were read.

- Before flat-3. The parent of the commit "Clock the SRAMs 35 ps ahead of the mean flop, and judge skew
  over every ring_clk sink", built with ``make TOP_TILE_STAGE=final top-eco top-gds`` in a worktree of
  its own, with a copy of the Release 1.0 tile. Its flow gave the figures of signoff-top-4 (2,192 hold
  buffers, +28.4 ps setup at SS), so we take it for that layout. The DEFs were not compared. It ran
  with the power window, so its drop is 1.046% where signoff-top-4 gave 1.03% over the whole run.
- flat-3 layout. The Release 1.0 build, unchanged.
- Grid fix. This branch with its two grid commits, rebuilt from the floorplan with the same command and
  the same tile.

The grid was read from the DEF of each layout. A scan of every followpin rail of both nets for spans
without an M2 to M5 via stack found the six spans of one rail, and nothing else over 2.16 um.

What serves the row
-------------------

At the hot spot (215.5, 192.78 um) the VSS path from the bumps down to the cells is:

======  ==============================================================================================
layer   VSS shapes
======  ==============================================================================================
M9      straps 2.0 um wide at x = 214.94 and 224.94 um, each fed by the bumps at (215.94, 173.77) and
        (215.94, 223.77) um at four points along the 16 um pad
M8      a strap 2.0 um wide centred at y = 192.77 um, over the row
M7      straps 0.544 um wide every 5 um (x = 209.418, 214.418, 219.418, 224.418 um)
M6      straps 0.288 um wide at y = 187.648, 191.968 and 196.288 um, across the macros
M5      straps 0.12 um wide every 2.16 um. Over a macro they begin above its halo, at y = 192.759 um
M2, M1  the followpin rail at y = 192.78 um, 0.018 um wide, across the whole die
vias    an M2 to M5 stack (VIA23, VIA34, VIA45) at each M5 strap. On this rail they stand at
        x = 191.772 and 193.932 um and then not until 232.812 um
======  ==============================================================================================

The mesh above M5 is the same as on every other row. Over ``u_bank2.u_sram_hi`` and
``u_bank3.u_sram_lo``, which abut at x = 212.91 um, the rail hangs from its ends alone for 38.9 um. The
other four gaps on the same rail span 23.8 um over single macros, and the pair ``u_bank0.u_sram_hi`` and
``u_bank1.u_sram_lo`` gives a second 38.9 um gap, where the worst point in scan shift lay (checks-2).

The two layouts
---------------

The grid is the same in both layouts. What changed is the cell on the rail. Before flat-3 the clock leaf
buffer stood at (214.974, 193.05 um), flipped, with its VSS pin on the rail at 193.32 um, which has its
vias. After flat-3 it stands at the same x one row lower, on the rail at 192.78 um, in the middle of the
longest gap.

====================================  ========================  ========================  ========================
figure                                before flat-3             flat-3 layout (1.0)       grid fix
====================================  ========================  ========================  ========================
power (mW)                            149.25                    149.12                    150.52
block drop                            1.046% (VDD)              1.447% (VSS)              1.048% (VDD)
worst VDD point                       7.32 mV, ``u_tile5``      7.31 mV, ``u_tile5``      7.34 mV, ``u_tile5``
                                      (174.4, 46.3 um)          (174.4, 46.3 um)          (174.4, 46.3 um)
worst VSS point                       6.69 mV, ``u_tile7``      10.13 mV, clock buffer    6.72 mV, ``u_tile7``
                                      (40.5, 46.6 um)           (215.5, 192.78 um)        (40.5, 46.6 um)
vias on the rail, x 193.9 to 232.8    none                      none                      every 2.16 um
cells drawing current there           6, 17 uW (0.025 mA)       8, 39 uW (0.056 mA)       31, 17 uW (0.025 mA)
worst point there                     3.34 mV                   10.13 mV                  1.80 mV
``clkbuf_leaf_83_ring_clk``           21.7 uW, rail 193.32      21.6 uW, rail 192.78      not in this tree
worst point on the rail at 192.78     4.13 mV                   10.13 mV                  2.51 mV
====================================  ========================  ========================  ========================

The clock buffer alone draws 31 uA, and on the unfed stretch it raised the worst point from 3.34 to
10.13 mV. A clock buffer of the macros (``clkbuf_macro_u_bank3.u_sram_lo.u_macro``, 17 uW) sits at the
east end of the same stretch in all three layouts. The tile's figures are unchanged, and each tile
counts at 10.24 mW.

.. image:: pictures/monkfish_ring_drop.png
   :width: 640

The picture shows VSS at each cell pin from x = 189 to 237 um and y = 188.5 to 197.5 um, with the M5
straps in grey and the M2 to M3 vias in black, on one colour scale for the three layouts. It is made by
``scripts/drop_map.py`` with KLayout's Python module from the three drop folders::

    $PYTHON_EXE scripts/drop_map.py --window 189 188.5 237 197.5 --width 1000 \
        --panel "before flat-3" OLD/ir --panel "flat-3 layout (1.0)" NEW/ir \
        --panel "north grid halo 1.9 um" FIX/ir -o runs/pictures/monkfish_ring_drop.png

Cause
-----

The block's grid kept its straps 2.0 um from each macro, like the placement halo. Above a macro the M5
straps then began at y = 192.759 um. The VIA45 stack on the rail at 192.78 um needs M5 from 192.757 to
192.803 um, so its enclosure lay 2 nm outside the strap, and the grid generator left out the whole stack
at every M5 strap over every macro. The rows inside the halo have no cells, and the next rail up
(193.32 um) lies well inside the straps, so this one rail was the only one affected. The rail stays
connected through its ends, so ``check_power_grid`` and the grid check of sign-off passed it. The flaw
is the same in both layouts, and it costs drop only where a busy cell lands on that rail.

Fix
---

``sram_grid_halo`` in the block's settings gives the grid a north halo of 1.9 um, while the placement
halo, the rows and the taps stay at 2.0 um. With 1.9 and with 1.7 um the grid came out the same. The 74
VSS M5 straps over the macros now begin at 192.757 um, and 74 via stacks were added on the rail. Nothing
else in the grid moved, and the bump file that the stage writes equals the committed one. In the rebuilt
block's final DEF no rail of either net runs more than 2.16 um between via stacks. The macros' pins lie on
their west edge (one on the south edge), so no strap comes nearer to a pin.

The power grid stage now also fails when a row rail of either net runs more than two M5 pitches
(4.32 um) without a via stack. On the grid with the old halo it listed the six spans of the rail at
192.78 um and stopped. On the mended grid it passes.

The other checks on the rebuilt block, each with its own folder:

=====================================  ============================================================
check                                  result
=====================================  ============================================================
``--only power,ir,grid,routing``       PASS, grid 7 of 7, routing 6 of 6 with no router violation
``--only drc``                         PASS on 174 of 870 windows, 12 of which cross the rail over a macro
tile abstract and GDS                  byte for byte those of Release 1.0
drop in scan shift (check-ir-shift)    block VDD 0.303%, VSS 0.220% (0.413% in checks-2), PASS
hold buffers (check-cell-shares)       3,457, 4.49% of the block's own cell area (2.01% in checks-2)
=====================================  ============================================================

The new via stacks are seen by the placer's routing estimate, so the block placed differently from the
floorplan on, and the tree and the repairs with it. The flow's own figures of the rebuilt block are
+32.8 ps setup at SS and +14.5 ps hold at FF (Release 1.0: +37.2 and +13.5 ps), with 3,457 hold buffers
instead of 1,554 and 678,350 um of signal wire instead of 645,705 um. Release 1.1 relays the block
anyway, and its own runs will give its figures.

Not run and open
----------------

- No whole sign-off run, no flat timing (skew over every sink) and no LVS on the rebuilt block.
- The tile's grid was not scanned for rails without vias. It has no macro.
- The M8 and M9 straps are centred 1 um west and south of the bump centres, so each bump centre lies on
  a strap's edge and not on its middle, unlike what the grid's comment and the integration notes say.
  Each 16 um pad covers one strap of its rail. The strap next to it only touches the pad's edge, and the
  bump stage counts it as a second feed when the two edges meet exactly in floating point. That holds for
  every VDD bump and for 30 of the 36 VSS bumps, but not for the six VSS bumps at x = 15.94 um, which get
  four feed points instead of eight. A probe on the rebuilt block, with an uncommitted copy of the
  configuration that feeds each bump at the strap under its pad alone (100 VDD and 144 VSS points),
  gave 1.198% (8.39 mV on VDD at ``u_tile5``, VSS 1.05%), against 1.048% with the committed sources. It
  stays within the 1.8%, but the committed figures may be optimistic by that much. The bump plan was
  not changed here.
