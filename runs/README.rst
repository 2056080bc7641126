Runs
====

Each row is a run that decided something. Slack is at the SS corner with 30 ps of setup uncertainty and
5% derates; before the clock tree the clocks are ideal and the wires are estimated from placement, so the
hold column shows only what a tree and hold repair still have to mend. Overflow and DRC need routing,
which tile-route-1 and top-route-1 reached. From the routed runs on, the flow's figures are timed on
extracted wires, and a sign-off run's are its own, at its worst corner and mode. The record of each run gives its paths and its cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-synth-1
     - ring_tile
     - synthesis, ``SLOT_DEPTH`` 4, 6, 7
     -
     -
     -
     -
     -
     - 1,883 / 2,105 / 2,207
     - `tile-synth-1 <tile-synth-1.rst>`_
   * - tile-place-1
     - ring_tile
     - placement, outline from the area before scan
     - +82.2 (func)
     - 0
     - -5.4
     - not routed
     - not routed
     - 2,520
     - `tile-place-1 <tile-place-1.rst>`_
   * - top-place-1
     - monkfish_ring
     - placement, with a tile on shifted tracks
     - -554.2 (func)
     - -554.2
     - -4.9
     - not routed
     - not routed
     -
     - `top-place-1 <top-place-1.rst>`_
   * - place-2
     - ring_tile
     - placement, ``SLOT_DEPTH`` 7
     - +31.0 (func, capture), +4,229.9 (shift)
     - 0
     - -5.5
     - not routed
     - not routed
     - 2,670
     - `place-2 <place-2.rst>`_
   * - place-2
     - monkfish_ring
     - placement, with the placed tile's views
     - +63.7 (func, capture, mbist), +543.6 (shift)
     - 0
     - -5.0
     - not routed
     - not routed
     - 50,296 fixed (tiles and macros)
     - `place-2 <place-2.rst>`_
   * - place-3
     - monkfish_ring
     - placement, ports idle at once in reset
     - +58.2 (func, capture, mbist), +528.6 (shift)
     - 0
     - -5.0
     - not routed
     - not routed
     -
     - `place-3 <place-3.rst>`_
   * - tile-route-1
     - ring_tile
     - routed, GDS, views, whole sign-off
     - +11.2 (SS), +67.0 (FF), extracted
     - 0
     - +17.3 (SS), +10.2 (FF)
     - 24 tracks at global route, 0 short
     - 0 (router), drc passes
     - 2,968
     - `tile-route-1 <tile-route-1.rst>`_
   * - bench-1
     - monkfish_ring
     - testbench on the RTL
     -
     -
     -
     -
     -
     -
     - `bench-1 <bench-1.rst>`_
   * - bench-2
     - monkfish_ring
     - testbench on the RTL, both simulators
     -
     -
     -
     -
     -
     -
     - `bench-2 <bench-2.rst>`_
   * - top-route-1
     - monkfish_ring
     - routed with the routed tile, GDS
     - +15.2 (SS), +236.6 (FF), extracted
     - 0
     - -15.6 (shift, SS), +2.1 (FF)
     - 0 after routing
     - 78 (router)
     - 5,817 of the block's own cells
     - `top-route-1 <top-route-1.rst>`_
   * - bench-3
     - both
     - mutants and coverage
     -
     -
     -
     -
     -
     -
     - `bench-3 <bench-3.rst>`_
   * - signoff-1
     - ring_tile
     - whole sign-off run
     - +36 (sign-off setup)
     - 0
     - +9.5
     -
     - drc passes
     -
     - `signoff-1 <signoff-1.rst>`_
   * - ci-1
     - both
     - CI in a fresh clone
     -
     -
     -
     -
     -
     -
     - `ci-1 <ci-1.rst>`_
   * - signoff-top-1
     - monkfish_ring
     - sign-off without bench, mutants, drc
     - +25.7 (sign-off)
     - 0
     - -16.2 (shift, SS)
     -
     - 78 (router), 2 LVS shorts
     - 5,817
     - `signoff-top-1 <signoff-top-1.rst>`_
   * - top-route-2
     - monkfish_ring
     - routed clean, ECO stage
     - +11.1 (SS)
     - 0
     - -11.4 (FF, one corner)
     - 0
     - 0 (router)
     - 5,604
     - `top-route-2 <top-route-2.rst>`_
   * - tile-route-2
     - ring_tile
     - routed, engine inputs with hold margin
     - +12.6 (SS), +66.1 (FF)
     - 0
     - +9.7 / +9.4
     - 0
     - 0 (router)
     - 2,999
     - `tile-route-2 <tile-route-2.rst>`_
   * - signoff-2
     - ring_tile
     - whole sign-off run, PASS
     - +47.8 (sign-off)
     - 0
     - +8.6
     -
     - drc passes
     - 2,999
     - `signoff-2 <signoff-2.rst>`_
   * - signoff-top-2
     - monkfish_ring
     - whole sign-off run, 3 checks failed
     - +12.6 (sign-off)
     - 0
     - +10.5
     -
     - drc passes
     - 5,772
     - `signoff-top-2 <signoff-top-2.rst>`_
   * - top-route-3
     - monkfish_ring
     - engine port buffers, chains by clock gate
     - +32.8 (SS), +272.3 (FF)
     - 0
     - +40.2 / +14.4
     - 0
     - 0 (router)
     - 6,038
     - `top-route-3 <top-route-3.rst>`_
   * - signoff-top-3
     - monkfish_ring
     - sign-off without the bench
     - +38.8 (sign-off)
     - 0
     - +13.8
     -
     - drc passes, ir fails
     - 6,038
     - `signoff-top-3 <signoff-top-3.rst>`_
   * - flat-1
     - both
     - flat timing, 4 modes at SS and FF
     - +52.5 (SS)
     - 0
     - +9.8 (FF)
     -
     -
     -
     - `flat-1 <flat-1.rst>`_
   * - flat-placed-1
     - both
     - flat timing of the placed levels
     - +54.7 (SS)
     - 0
     - -3.7 (before the tree)
     -
     -
     -
     - `flat-placed-1 <flat-placed-1.rst>`_
   * - signoff-3
     - ring_tile
     - whole sign-off run, PASS
     - +47.8 (sign-off)
     - 0
     - +8.6
     -
     - drc passes
     - 2,999
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-top-4
     - monkfish_ring
     - whole sign-off run, PASS
     - +31.8 (sign-off)
     - 0
     - +10.3
     - 0
     - drc passes
     - 6,029
     - `signoff-top-4 <signoff-top-4.rst>`_
   * - flat-2
     - both
     - flat timing on the signed-off levels
     - +48.1 (SS)
     - 0
     - +9.8 (FF)
     -
     -
     -
     - `flat-2 <flat-2.rst>`_
   * - checks-1
     - both
     - own checks on the final netlists
     -
     -
     -
     -
     -
     -
     - `checks-1 <checks-1.rst>`_
   * - rtl-freeze
     - both
     - RTL frozen, outlines
     -
     -
     -
     -
     -
     -
     - `rtl-freeze <rtl-freeze.rst>`_
   * - ci-2
     - both
     - CI in a fresh clone, 9 of 9 steps
     -
     -
     -
     -
     -
     -
     - `ci-2 <ci-2.rst>`_
   * - release-1
     - both
     - make signoff from a fresh clone
     - +31.8 (sign-off)
     - 0
     - +10.3
     - 0
     - drc passes
     - 6,029
     - `release-1 <release-1.rst>`_
   * - flat-3
     - both
     - flat timing, skew over every sink, SRAM lead 35 ps
     - +48.5 (flat)
     - 0
     - +9.8 (FF)
     - 
     - 
     - 
     - `flat-3 <flat-3.rst>`_
   * - power-1
     - both
     - power and drop over the saturated window
     - 
     - 
     - 
     - 
     - 
     - 
     - `power-1 <power-1.rst>`_
   * - draws-1
     - both
     - mutants and DRC, seeds 7 and 11
     - 
     - 
     - 
     - 
     - drc passes
     - 
     - `draws-1 <draws-1.rst>`_
   * - signoff-4
     - ring_tile
     - whole sign-off run, PASS, power window
     - +47.8 (sign-off)
     - 0
     - +8.6
     - 0
     - drc passes
     - 2,999
     - `signoff-4 <signoff-4.rst>`_
   * - signoff-top-5
     - monkfish_ring
     - whole sign-off run, PASS, SRAM lead 35 ps
     - +42.9 (sign-off)
     - 0
     - +13.2
     - 0
     - drc passes
     - 5,960
     - `signoff-top-5 <signoff-top-5.rst>`_
   * - checks-2
     - both
     - own checks on signoff-4 and signoff-top-5
     - 
     - 
     - 
     - 
     - 
     - 
     - `checks-2 <checks-2.rst>`_
   * - handoff-1
     - both
     - hand-off views and their read-back
     - 
     - 
     - 
     - 
     - 
     - 
     - `handoff-1 <handoff-1.rst>`_
   * - release-2
     - both
     - Release 1.0: make signoff with the release bars, make handoff
     - +42.9 (sign-off)
     - 0
     - +13.2
     - 0
     - drc passes
     - 5,960
     - `release-2 <release-2.rst>`_
   * - ci-4
     - both
     - CI on the release commit, 10 of 10 steps
     -
     -
     -
     -
     -
     -
     - `ci-4 <ci-4.rst>`_
   * - ci-3
     - both
     - CI in a fresh clone, 10 of 10 steps
     -
     -
     -
     -
     -
     -
     - `ci-3 <ci-3.rst>`_
   * - throughput-1
     - monkfish_ring
     - throughput, ``SLOT_DEPTH`` 4 to 7
     -
     -
     -
     -
     -
     -
     - `throughput-1 <throughput-1.rst>`_
   * - draws-2
     - both
     - mutants, seeds 7 and 11, current bench
     -
     -
     -
     -
     -
     -
     - `draws-2 <draws-2.rst>`_
   * - signoff-5
     - ring_tile
     - whole sign-off run, PASS, 352 spare cells
     - +47.0 (sign-off)
     - 0
     - +9.1
     - 0
     - drc passes
     - 3,036
     - `signoff-5 <signoff-5.rst>`_
   * - abstract-1
     - both
     - LEF and SS model against 1.0, built from the release commit
     -
     -
     -
     -
     -
     -
     - `abstract-1 <abstract-1.rst>`_
   * - drop-1
     - monkfish_ring
     - routed, GDS, SRAM grid halo 1.9 um north, drop 1.048%
     - +32.8 (SS)
     - 0
     - +14.5 (FF)
     -
     - drc passes
     - 6,105
     - `drop-1 <drop-1.rst>`_
   * - eco-trial-1
     - ring_tile
     - metal-only ECO, an inverter pair from the spares, six ECO checks pass
     - +47.8 (sign-off)
     - 0
     - +9.6
     -
     - drc passes
     - frozen, no cell changed
     - `eco-trial-1 <eco-trial-1.rst>`_
   * - eco-trial-1
     - monkfish_ring
     - metal-only ECO, an inverter pair from the spares, six ECO checks pass
     - +25.5 (sign-off)
     - 0
     - +14.7
     -
     - drc passes
     - frozen, no cell changed
     - `eco-trial-1 <eco-trial-1.rst>`_
   * - signoff-top-6
     - monkfish_ring
     - whole sign-off run, PASS, 765 spare cells, 1.0's pins; own checks and flat timing pass
     - +16.2 (sign-off)
     - 0
     - +12.1
     - 0
     - drc passes
     - 6,204
     - `signoff-top-6 <signoff-top-6.rst>`_
   * - abstract-2
     - both
     - 1.1's LEF equal to 1.0's at both levels; SS model listed against 1.0's
     -
     -
     -
     -
     -
     -
     - `abstract-2 <abstract-2.rst>`_
   * - eco-trial-2
     - ring_tile
     - metal-only ECO on the 1.1 tile, an inverter pair from the spares, six ECO checks pass
     - +47.0 (sign-off)
     - 0
     - +9.1
     -
     - drc passes
     - frozen, no cell changed
     - `eco-trial-2 <eco-trial-2.rst>`_
   * - eco-trial-2
     - monkfish_ring
     - metal-only ECO on the 1.1 block, an inverter pair from the spares, six ECO checks pass
     - +16.2 (sign-off)
     - 0
     - +12.1
     -
     - drc passes
     - frozen, no cell changed
     - `eco-trial-2 <eco-trial-2.rst>`_
   * - ci-5
     - both
     - CI on the Release 1.1 commit, 10 of 10
     -
     -
     -
     -
     -
     -
     - `ci-5 <ci-5.rst>`_
   * - release-3
     - both
     - Release 1.1 from a fresh clone: make signoff with the release bars, hand-off, LEF comparison, ECO
       trial and its sign-off
     - +47.0 / +16.2 (sign-off)
     - 0
     - +9.1 / +12.1
     - 0
     - drc passes
     - 3,036 / 6,204
     - `release-3 <release-3.rst>`_
   * - eco-revision-1
     - monkfish_ring
     - the revision's fix on 1.1's spares: eight gates, 20 nets on M1 to M4, no other net changed
     - +290.9 (fix's paths)
     - 0
     - +86.7 (fix's paths)
     -
     - 0 router violations
     - 6,204
     - `eco-revision-1 <eco-revision-1.rst>`_
   * - signoff-top-7
     - both
     - make signoff of Release 1.2: SIGNOFF PASS for the tile and the revised block, own checks pass
     - +16.2
     - 0
     - +12.1
     -
     - drc passes
     - 3,036 / 6,204
     - `signoff-top-7 <signoff-top-7.rst>`_
   * - release-4
     - both
     - Release 1.2 from a fresh clone of ad1bd20: make signoff under the release bars, hand-off, LEF
       comparison with 1.1, GDS base-layer comparison, the revision's bench on 1.1's netlist
     - +16.2
     - 0
     - +12.1
     -
     - drc passes
     - 3,036 / 6,204
     - `release-4 <release-4.rst>`_
   * - ci-6
     - both
     - CI on the Release 1.2 commit, 11 of 11
     -
     -
     -
     -
     -
     -
     - `ci-6 <ci-6.rst>`_
   * - handoff-2
     - both
     - Release 1.2's hand-off, the block's views from the revision; both LEFs equal 1.1's, SS model
       listed against 1.1's
     -
     -
     -
     -
     -
     -
     - `handoff-2 <handoff-2.rst>`_
   * - drop-2
     - monkfish_ring
     - 1.1's layout rebuilt with every DEF unchanged, each bump fed at the strap under its pad, drop 1.187%
     - +13.3 (SS)
     - 0
     - +12.3 (FF)
     -
     - not run, GDS as 1.1
     - 6,204
     - `drop-2 <drop-2.rst>`_
   * - draws-3
     - monkfish_ring
     - mutants, seed 11, with the checks on held crossing data
     -
     -
     -
     -
     -
     -
     - `draws-3 <draws-3.rst>`_
   * - eco-bench-1
     - monkfish_ring
     - the revision's bench on 1.1's final netlists, failing on ID and IDCODE alone
     -
     -
     -
     -
     -
     -
     - `eco-bench-1 <eco-bench-1.rst>`_
   * - model-1
     - protocol
     - both Murphi models
     -
     -
     -
     -
     -
     -
     - the protocol models note
   * - holdbuf-1
     - monkfish_ring
     - the first frozen-pin layout rebuilt to its final database, 7.1% hold buffers; tiles 25 ps ahead of
       the block's flops at FF
     - +1.6 (routed)
     - 0
     - +12.4
     -
     - 0 (router)
     - 6,328
     - `holdbuf-1 <holdbuf-1.rst>`_
   * - holdbuf-1
     - monkfish_ring
     - trial, not kept: the same placement with delay cells ahead of the tile clock pins, 2.8% hold
       buffers
     - +41.9 (routed)
     - 0
     - +14.2
     -
     - 0 (router)
     - 6,087
     - `holdbuf-1 <holdbuf-1.rst>`_
   * - gds-compare-1
     - monkfish_ring
     - Release 1.2's GDS against 1.1's: 13 base layers equal, M2 to M4 and V1 to V3 differ; a moved cell
       refused
     -
     -
     -
     -
     -
     -
     - `gds-compare-1 <gds-compare-1.rst>`_
   * - holdbuf-2
     - both
     - Release 1.2's final databases, hold buffers by the path they pad: tile engine inputs 2.58% and scan
       shift 1.94% of the tile, tile engine outputs 2.58% of the block, unneeded at sign-off and added
       for the port reference of the two-corner stages
     -
     -
     - +9.1 / +12.1 (FF)
     -
     -
     - 3,036 / 6,204
     - `holdbuf-2 <holdbuf-2.rst>`_
   * - power-2
     - both
     - Release 1.2's saturated power by group: tile registers 50%, block tiles 54% and SRAMs 37%, each SRAM
       at its Liberty power and 4 mW
     -
     -
     -
     -
     -
     -
     - `power-2 <power-2.rst>`_
   * - tile-recovery-1
     - ring_tile
     - routed and recovered from the same placement: scan order along the tree, delay cells, hold repair
       of the misses alone, a BUFx8 tree; 2.41% hold buffers, 9.52 mW
     - +48.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     - 0 (router)
     - 2,904
     - `tile-recovery-1 <tile-recovery-1.rst>`_
   * - block-recovery-1
     - monkfish_ring
     - Release 1.3 layout to the final database: tile clocks aimed at the block's mean flop, recovery
       stage, hold alone in the ECO stage; sign-off slack, electrical and power subsets, 147.95 mW
     - +35.5 (sign-off)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 5,766.0 own
     - `block-recovery-1 <block-recovery-1.rst>`_
   * - placements-1
     - monkfish_ring
     - the 1 nm pin variant and placer seeds 2 and 3, through global route with the final flow; narrow
       passes, seed2 ends 10.1 ps off, seed3 stopped by the tree stage's check
     - +30.3 / +32.7 / none
     - 0
     -
     -
     - not routed
     -
     - `placements-1 <placements-1.rst>`_
   * - block-trim-1
     - monkfish_ring
     - routed block again through recovery and ECO: tile clock cells trimmed on the extracted wires,
       every mode timed on the extracted wires, slew listed without case analysis; 2.27% hold buffers,
       sign-off slack and electrical pass
     - +36.5 (sign-off)
     - 0
     - +13.0 (sign-off)
     - 0
     - 0 (router)
     - 6,038.7 own
     - `block-trim-1 <block-trim-1.rst>`_
   * - placements-2
     - monkfish_ring
     - the released placement and the three of placements-1 with Release 1.3's tile and a settle step
       after the trims; the router's drift within a session found, the released global route
       database 10.9 ps off on a fresh route; released to the final database
     - +2.4 (final)
     - 0
     - +14.3 (FF)
     -
     -
     - 6,335.7 own
     - `placements-2 <placements-2.rst>`_
   * - placements-3
     - monkfish_ring
     - released flow on three further placements with 1.3's tile: narrow and seed 2 within 9.1 ps,
       seed 3 stopped by the tree stage
     -
     -
     -
     -
     -
     -
     - `placements-3 <placements-3.rst>`_
   * - signoff-top-8
     - both
     - sign-off of 1.3: tile PASS under the release bars, block fails its power goal alone (143.32 mW)
     - +48.3 / +40.0
     - 0
     - +9.8 / +12.7
     -
     - 0
     - 2,904 / 6,018
     - `signoff-top-8 <signoff-top-8.rst>`_
   * - handoff-3
     - both
     - 1.3's views, each LEF equal to 1.2's, the SS model listed against 1.2's
     -
     -
     -
     -
     -
     -
     - `handoff-3 <handoff-3.rst>`_
   * - release-5
     - both
     - Release 1.3 from a fresh clone: tile PASS under the release bars, block fails its power goal alone
       (143.32 mW), every figure as in signoff-top-8
     - +48.3 / +40.0
     - 0
     - +9.8 / +12.7
     -
     - 0
     - 2,904 / 6,018
     - `release-5 <release-5.rst>`_
   * - threshold-1
     - monkfish_ring
     - the ECO stage gives routing repair's faster-threshold cells their slower twins where setup keeps
       40 ps: 1,770 of 2,226 swapped, no wire changed
     - +33.8 (stage)
     - 0
     - +13.0 (stage, FF)
     -
     - 0
     - 6,018
     - `threshold-1 <threshold-1.rst>`_
   * - release-6
     - both
     - Release 1.3 from a fresh clone of e4956ab: SIGNOFF PASS for the tile and the block under the
       release bars, block power 143.26 mW, hand-off and LEF comparison PASS
     - +48.3 / +40.0
     - 0
     - +9.8 / +12.7
     -
     - 0
     - 2,904 / 6,018
     - `release-6 <release-6.rst>`_
   * - grade-read-1
     - both
     - 1.3's routed layouts timed at 833 ps; both levels placed at 833 ps
     - tile -96.0, block -77.3 (1.3 at 833 ps); placed: tile +32.6, block +53.6
     - tile -661.9, block -23,509.5 (1.3)
     - tile +11.8, block +13.0 (1.3)
     -
     -
     -
     - `grade-read-1 <grade-read-1.rst>`_
   * - grade-build-1
     - both
     - routed at 833 ps, seven tile runs and five block runs
     - tile +11.6, block +27.7 (released)
     - 0
     - tile +12.1, block +13.3 at FF
     -
     - 0
     - 2,909 / 6,094
     - `grade-build-1 <grade-build-1.rst>`_
   * - release-7
     - both
     - fresh clone of cc9dd40 signed off in four configurations with ``--record``
     - tile +12.3, block +35.4 (1.2 GHz); +50.2 and +128.1 (1.06 GHz)
     - 0
     - tile +10.9, block +11.8 at FF
     -
     - 0
     - 2,909 / 6,094
     - `release-7 <release-7.rst>`_
   * - block-hold-1
     - monkfish_ring
     - ECO stage again, hold padded to 16 ps; standard block signed off with ``--record``
     - +128.1 (1.06 GHz)
     - 0
     - +15.4 at FF (was +11.8)
     -
     - 0
     - 6,095
     - `block-hold-1 <block-hold-1.rst>`_
   * - release-8
     - both
     - fresh clone of f63f9f0, the four configurations with ``--release``: SIGNOFF PASS
     - tile +12.3, block +35.4 (1.2 GHz); +50.2 and +128.1 (1.06 GHz)
     - 0
     - tile +10.9, block +15.4 at FF
     -
     - 0
     - 2,909 / 6,095
     - `release-8 <release-8.rst>`_
   * - wide-place-1
     - both
     - standard rebuilt equal to release-8; monkfish_ring_wide placed at 943 ps
     - +55.5 (func)
     - 0
     - +37.8
     - 1 gcell edge at global route of the placement
     - not routed
     -
     - `wide-place-1 <wide-place-1.rst>`_
   * - wide-route-1
     - monkfish_ring_wide
     - routed and recovered at 943 ps, ECO stage not run
     - +44.6 (SS)
     - 0
     - +12.2 at FF
     - 2 gcell edges
     - 0 (router)
     - 6,079
     - `wide-route-1 <wide-route-1.rst>`_
   * - clock-offset-1
     - monkfish_ring
     - Release 1.4's released layout and tree stage: the tiles' FF-SS clock split taken apart
     -
     -
     -
     -
     -
     -
     - `clock-offset-1 <clock-offset-1.rst>`_
   * - equiv-release-1
     - both
     - the standard's synthesized netlists against Release 1.4's, built in a worktree: equivalent and byte-equal
     -
     -
     -
     -
     -
     -
     - `equiv-release-1 <equiv-release-1.rst>`_
   * - wide-so-1
     - monkfish_ring_wide
     - ECO at a provisional 13.1 ps, sign-off whole: every check passed but the record; ECO margin measured
     - +47.4 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     -
     - 0
     - 6,079
     - `wide-so-1 <wide-so-1.rst>`_
   * - wide-hold-1
     - monkfish_ring_wide
     - two attempts at the hold buffers; the second is the current layout, signed off with ``--record``
     - +40.6 (sign-off)
     - 0
     - +12.8 at FF (sign-off)
     -
     - 0
     - 5,757
     - `wide-hold-1 <wide-hold-1.rst>`_
   * - wide-so-2
     - monkfish_ring_wide
     - the second layout signed off with ``--release`` on the development build: SIGNOFF PASS, 31 passed; own checks but the hold target pass
     - +40.6 (sign-off)
     - 0
     - +12.8 at FF (sign-off)
     -
     - 0
     - 5,757
     - `wide-so-2 <wide-so-2.rst>`_
   * - ci-7
     - both
     - CI in a fresh clone of 7e44cfc: 11 passed, the 3 mutant steps failed on folders of a stopped earlier run and passed when run again
     -
     -
     -
     -
     -
     -
     - `ci-7 <ci-7.rst>`_
   * - reset-faults-1
     - both
     - tests of the three reset faults: fail on 3182638's RTL, pass on the mended tree; the tile bench found the egress follow-up (37d2947)
     -
     -
     -
     -
     -
     -
     - `reset-faults-1 <reset-faults-1.rst>`_
   * - so-reset-1
     - all five configurations
     - both levels laid out again with the mends and signed off with ``--record`` on the development build: SIGNOFF PASS for both tile configurations and the derivative; the standard block FAIL on electrical (slew at six split-buffer inputs), its 1.2 GHz configuration not run
     - +30.0 (derivative, sign-off)
     - 0
     - +10.2 at FF (tile, sign-off)
     -
     - 0
     - 2,905.9 tile; 5,640.4 derivative
     - `so-reset-1 <so-reset-1.rst>`_
   * - so-split-1
     - both blocks, three configurations
     - the held nets fed through repeaters at most 50 um apart; SIGNOFF PASS with ``--record`` on the development build for ``monkfish_ring`` and ``monkfish_ring_1200``; the derivative FAIL on its setup goal by 0.04 ps
     - +24.9 (standard at 1.2 GHz, sign-off); derivative +29.96, 0.04 short of its goal
     - 0
     - +15.1 at FF (standard, sign-off)
     -
     - 0
     - 5,788.8 standard; 5,642.6 derivative
     - `so-split-1 <so-split-1.rst>`_
   * - release-9
     - all five configurations, fresh clone
     - layouts rebuilt byte for byte from an empty build; the tiles pass every check but ``record`` under the release bars (a bench figure missing from the rows), the block runs left out by ``make -k``; the tile's LEF differs from 1.3's in 215 pin positions
     - +16.8 (tile at 1.2 GHz, sign-off)
     - 0
     - +10.2 at FF (tile, sign-off)
     -
     - 0
     - 2,905.9 tile
     - `release-9 <release-9.rst>`_
   * - so-split-2
     - all five configurations
     - every configuration recorded with the bench of 00e9e6d on the development build, the derivative with SLVT on its ring links (082e152): SIGNOFF PASS in all five, the derivative +42.7 ps of setup against its goal of +30
     - +24.9 (standard at 1.2 GHz, sign-off)
     - 0
     - +10.2 at FF (tile, sign-off)
     -
     - 0
     - 2,905.9 tile; 5,788.8 standard; 5,642.6 derivative
     - `so-split-2 <so-split-2.rst>`_
   * - fab-reset-1
     - both blocks, five configurations
     - the register block's fabric-reset mend (66c1889); both blocks laid out again from synthesis, the standard's tree stage with the far reach of efd39ae; on the development build SIGNOFF PASS for both tiles, ``monkfish_ring_1200`` and the derivative, the standard block FAIL on ``levels`` alone (its run came before the tiles' runs)
     - +25.3 (standard at 1.2 GHz, sign-off)
     - 0
     - +13.6 at FF (derivative, sign-off)
     -
     - 0
     - 5,746.5 standard; 5,934.8 derivative
     - `fab-reset-1 <fab-reset-1.rst>`_
   * - release-10
     - all five configurations, fresh clone
     - layouts rebuilt byte for byte from an empty build at 837ec51; at 0f76fc1 ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS in all five, every own check passing and refusing its bad input; ``make handoff`` passed at every level
     - +16.8 (tile at 1.2 GHz, sign-off)
     - 0
     - +10.2 at FF (tile, sign-off)
     -
     - 0
     - 2,905.9 tile; 5,746.5 standard; 5,934.8 derivative
     - `release-10 <release-10.rst>`_

Pictures of the placed levels from place-2 (the derivative's from wide-place-1), of the routed levels of
Release 1.1 (signoff-5 and signoff-top-6, the spares in), and drop-1's drop maps around the block's worst
VSS point are in ``pictures/``.
