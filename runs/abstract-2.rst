abstract-2: Release 1.1's LEF at both levels and the block's SS model against Release 1.0
=========================================================================================

The layouts of both levels with the spare cells in (the tile of signoff-5, and the block with its west
and east pins drawn from 1.0's abstract, as in signoff-top-6), on the tree of the commit "Draw each
frozen pin's shape as 1.0's abstract gives it". 1.0's views were built from the release commit in their
own worktree and build folder (``build/release-1.0``), on the same machine.

Runs
----

- ``make release-views TOOLS_THREADS=6``, 1.0's tile and block from an empty build folder: 15 min 45 s,
  1.0's two LEFs and the block's SS model.
- ``make handoff TOOLS_THREADS=6``: 2 min 45 s, every read-back check passed at both levels.
- ``make handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare TOOLS_THREADS=6``: 39 s, both
  levels PASS, both bad abstracts refused, 4,220 ports listed.

``make handoff`` ran after both levels had been built to their final stages, so its time is that of
the views, SPEF and read-back alone.

::

    lef: ring_tile 1625 pins, supply pins VDD VSS, 10 obstruction layers
    lef: ring_tile PASS outline, pins and supply pins equal 1.0's
    lef: monkfish_ring 4292 pins, supply pins VDD VSS, 13 obstruction layers
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.0's

Both LEFs equal 1.0's in outline, in every pin's name, layer, shape and position, and in the supply
pins. No obstruction differs, so ``flow/handoff_obstructions.txt`` stays empty: the spares lie under the
obstructions that cover every routing layer of each outline.

Two earlier layouts of the block failed this comparison, and each failure led to a change:

- The first 1.1 layout, with the pin placer choosing the west and east pins from the netlist with
  spares, moved 103 of them (AHB, TAP, scan and reset pins). The floorplan now draws the 161 west and
  east pins from ``flow/monkfish_ring_pins.tcl``, which ``make freeze-pins`` writes from 1.0's abstract.
- The first layout with that file placed each pin by its centre. The 60 M6 pins are 0.069 um wide, and
  a centre at 0.0345 um went to the 1 nm grid as 0.035, so each of them came out 0.070 um wide (seen in
  the DEF against 1.0's, before the comparison). The floorplan now draws each shape by its corners.

The tile's pins follow its own pin plan, which computes each place, and were equal to 1.0's in each
layout.

Bad inputs
----------

``make handoff-lef-compare-bad`` refused both bad abstracts on the difference alone::

    lef: ring_tile FAIL pin eng_in_tvalid: ports differ, 1.0 has M3 RECT 28.332 84.11 28.35 84.51, now M3 RECT 28.476 84.11 28.494 84.51
    lef: ring_tile FAIL 1 difference from 1.0's abstract
    handoff: the comparison refused the abstract with eng_in_tvalid moved, as it must
    lef: ring_tile FAIL obstruction M6: 0 shapes added (0 um2), 1 removed (4814.5347 um2), with no reason listed
    lef: ring_tile FAIL 1 difference from 1.0's abstract
    handoff: the comparison refused the abstract without its M6 obstruction, as it must

SS model against 1.0
--------------------

``make handoff-lib-compare`` compared 43,887 values on 4,220 ports, with no port or value in one model
only. The list (``build/handoff/work/release/monkfish_ring_ss.txt``) gives each port's arc or value,
1.0's figure, 1.1's, and the change of the table's middle entry. In 23,217 of the lines the two tables
have different indices, since the model's slew and load axes follow the port's own driver and load, so
the middle entries stand at different points. The summary, rise and fall together, in ps and fF::

    interface  value                         count       min    median       max
    AHB        capacitance                     258    -6.069    +0.004    +5.284
    AHB        combinational                     4  -106.390   -16.180    +0.320
    AHB        hold_rising                      54   -16.480   +11.060   +62.580
    AHB        rising_edge                     136  -190.020    +0.310  +177.190
    AHB        setup_rising                     54  -107.080   -34.225   +18.990
    TAP        capacitance                      18    -2.803    -0.102    +8.315
    TAP        falling_edge                      8   -42.800   +25.980  +215.510
    TAP        hold_rising                       4   -69.130   -11.620   +22.660
    TAP        setup_rising                      6    -5.110   +46.360   +89.010
    engine     capacitance                   12384    -0.157    +0.004    +1.321
    engine     hold_rising                    4048   -50.180    -4.960   +36.380
    engine     rising_edge                    8192  -165.550    +0.010  +191.060
    engine     setup_rising                   4048  -149.030    -0.535  +164.660

What the largest changes are, from the list:

- Engine outputs: the clock-to-output of single data bits moved by up to 178 ps either way (for
  example ``eng7_out_tdata[113]`` from 751.4 to 585.8 ps, ``eng2_out_tdata[224]`` from 596.0 to
  773.6 ps), with a median change of 0.01 ps. Each bit's path runs from the tile's output register
  through the tile's own buffering and the block's port buffer, and both levels were placed again with
  the spares in. Sign-off's slack check, which holds the engine ports to their 380 ps budget, passes in
  every mode (signoff-top-6).
- Engine inputs: setup on ``eng0_in_tdata[142]`` and ``eng1_in_tdata[142]`` fell from -10.8 to -91.6 ps,
  and hold on ``eng7_in_tdata[70]`` from 162.8 to 126.7 ps.
- AHB: ``ahb_hrdata`` clock-to-output moved by -161 to +177 ps around 1.0's 0.9 to 1.25 ns, and
  ``fab_rst_n`` to ``ahb_hreadyout`` fell by up to 106 ps. The register block and its read multiplexer
  were placed again with the spares among them.
- TAP: ``tap_tdo`` now has 8.6 fF of pin capacitance (0.3 before) and a falling-edge clock-to-output
  up to 215 ps longer, since its last buffer lies about 28 um east and 35 um south of the pin, where
  1.0's lay at the pin. That is within its 9 ns budget at a 20 ns TCK.

The chip team re-times the block's ports with this model. The block's sign-off checks the budgets
themselves at SS and FF in every mode.

What was not checked
--------------------

- The TT and FF models were not compared with 1.0's.
- The comparison of middle entries says little where the indices differ. We did not interpolate the
  tables to common points.
