drop-2: one feed strap under each bump
======================================

The block's bump sources fed most bumps at two M9 straps, where the pad covers only one. With each bump
fed at the strap under its pad alone, the static drop of Release 1.1's layout at saturated power is
1.187% on VDD, against 1.039% with the committed sources and the block's limit of 1.8%. The layout is
unchanged.

Cause
-----

We measured the M8 and M9 straps of both rails in the grid's DEF (``pdn.def``). All are 2.0 um wide on
a 10 um pitch per rail. Every M9 strap centre lies 1.000 um west of its rail's bump centres and every M8
strap centre 1.000 um south of them, for all 25 VDD and 36 VSS bumps.

=====  ===================  ======================  ===========================  ============================
rail   bump centres (um)    M9 strap centres (um)   M9 centre minus bump x (um)  M8 centre minus bump y (um)
=====  ===================  ======================  ===========================  ============================
VDD    x 40.94 + 50 i,      9.94 to 279.94          -1.000                       -1.000
       y 48.77 + 50 j
VSS    x 15.94 + 50 i,      4.94 to 274.94          -1.000                       -1.000
       y 23.77 + 50 j
=====  ===================  ======================  ===========================  ============================

The grid generator centres a strap on the offset it is given, and ``first_strap`` in the grid script
takes half a strap width off that offset. A bump centre therefore falls on the east edge of the M9 strap
under it, and the 16 um pad spans that whole strap. The next M9 strap of the rail has its west edge
exactly on the pad's east edge (x + 8 um). The bump stage compared the two edges in microns, in floating
point, and took any strap whose edge was not beyond the pad's. Rounding let the edges compare equal for
every VDD bump and for the VSS bumps of five columns, but not for the six VSS bumps at x = 15.94 um. The
committed sources had 200 VDD and 264 VSS points, of which 100 and 120 lay on a strap that the pad does
not cover.

Fix
---

- The bump stage (``flow/top_bumps.tcl``) compares pads and straps in database units, and a strap feeds
  a pad only where the two share area. Its feed points lie at the middle of the shared part, every 4 um
  along the pad's height, as before. A bump with no strap of its rail under its pad still stops the
  stage.
- The stage now runs as its own make step, ``$(TOP_DIR)/monkfish_ring.bumps.toml``, which reads the
  grid's database (``pdn.odb``). The grid stage no longer sources it, so a change to the bump model redoes
  no layout stage. ``top-pdn`` and ``top-eco`` build the file.
- ``signoff/monkfish_ring_bumps.toml`` is regenerated from the rebuilt grid, with 100 VDD and 144 VSS
  points. The sign-off check ``rebuilt`` finds it equal to the built one.
- The grid script's comment and the plan and integration notes now give where the straps lie against
  the bump centres, and the feed count.

Our scan shift drop check (``scripts/ir_shift.tcl``) reads its feed points from the committed sources
file and has no bump geometry of its own, so it takes the fix with the file. Its bad-input run cuts that
file to the first point of each rail, which still lies on a strap under a pad. No other script places
bumps or reads their sites.

The grid script's own comment changed as well, so the grid stage ran again. It wrote a ``pdn.odb``
equal byte for byte to the old one, and the placement stage's input stamp, which hashes that database,
stayed the same. In a build of 1.1 the grid stage and the bump step are therefore the only steps that
run. We saw this on our own build by putting back 1.1's stamp of the grid stage:
``flow: inputs of pdn.inputs changed``, ``flow: pdn of monkfish_ring``, ``flow: bumps of monkfish_ring``,
and nothing else, with ``pdn.odb``, ``place.odb`` and ``final.odb`` unchanged.

Both levels were built from an empty build folder on this branch and compared with a build of Release 1.1
made on the unchanged flow:

========================================  ============================  =========================
file                                      size                          against 1.1's build
========================================  ============================  =========================
block ``floorplan.def``                   6,458,072 bytes               identical
block ``pdn.def``                         21,357,567 bytes              identical (and ``pdn.odb``)
block ``place.def`` to ``route.def``      25.6 to 119.4 MB              identical, each of five
block ``final.def``                       120,377,557 bytes             identical
block ``final.v`` and ``final.gds``                                     identical
block stage stamps, place to eco                                        identical
block routed timing, 4 modes x 2 corners                                identical
tile ``final.def`` and ``final.gds``                                    identical
========================================  ============================  =========================

Drop
----

Both runs use the same rebuilt block, and each tile counts at 10.14 mW. The "before" runs read the
committed sources of 1.1, the "after" runs the regenerated ones. Lines from the sign-off reports::

    before  drop/VDD 1.0386 % (at most 1.8), 7.27 mV at u_tile5 (174.393, 46.331)
    before  drop/VSS 0.94729 % (at most 1.8), 6.63 mV at u_tile7 (40.473, 46.587)
    after   drop/VDD 1.1871 % (at most 1.8), 8.31 mV at u_tile5 (174.393, 46.331)
    after   drop/VSS 1.0424 % (at most 1.8), 7.3 mV at u_tile4 (241.497, 46.587)
    after   signoff/monkfish_ring_bumps.toml equals build/monkfish_ring/monkfish_ring.bumps.toml

======================================  ======================  ======================
figure                                  before (200 / 264)      after (100 / 144)
======================================  ======================  ======================
power on the saturated window           149.3 mW                149.3 mW
VDD drop                                1.039%, 7.27 mV         1.187%, 8.31 mV
worst VDD point                         ``u_tile5``             ``u_tile5``
VSS drop                                0.947%, 6.63 mV         1.042%, 7.30 mV
worst VSS point                         ``u_tile7``             ``u_tile4``
scan shift, block VDD                   0.301%, 2.104 mV        0.357%, 2.500 mV
scan shift, block VSS                   0.220%, 1.543 mV        0.283%, 1.980 mV
scan shift, tile VDD / VSS              0.054% / 0.068%         0.054% / 0.068%
scan shift, both levels VDD / VSS       0.354% / 0.288%         0.411% / 0.351%
======================================  ======================  ======================

Scan shift is our own check at TT, 65.5 mW for the block with each tile at 3.14 mW. Its worst points are
SRAM macros on the spine, ``u_bank0.u_sram_lo`` and ``u_bank2.u_sram_hi`` before,
``u_bank3.u_sram_hi`` and ``u_bank1.u_sram_lo`` after. The block's share is 1.8%. With the tile's 0.330%
from signoff-5, the two levels take 1.52% at saturated power, or 1.90% at 1.25 times that power, against
the specification's 3%.

The stage's error was seen on a bad input. We removed the VDD M9 strap at x = 38.94 to 40.94 um from a
copy of the grid, so that the five VDD bumps at x = 40.94 um have no strap of their rail under their pads.
The new stage stopped with ``no VDD strap on M9 under the bump at 40.940 48.770``. The old stage took the
same grid and fed those bumps at 20 points on the strap at x = 49.94 um, which only meets their pads'
edges. The drop check's bad-input run (``check-ir-shift-bad``) still refuses the block fed at the first
point of each rail in the new sources.

Commands
--------

::

    make TOOLS_THREADS=4 TOP_TILE_STAGE=final flow-route flow-gds flow-views flow-final-report \
        top-eco top-gds top-final-report
    cmp build/monkfish_ring/pdn.def RELEASE_BUILD/monkfish_ring/pdn.def      # and each other file above
    signoff run signoff/monkfish_ring.toml --only power,ir -j 4 -D build=build --out build/signoff/drop_before
    signoff run signoff/monkfish_ring.toml --only power,ir,rebuilt -j 4 -D build=build \
        --out build/signoff/drop_base
    make TOOLS_THREADS=4 TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final \
        check-ir-shift check-ir-shift-bad

The block's power counts each tile with its own sign-off run. That needs a whole run of the tile under
``build/signoff/ring_tile``, and our first "before" run, without one, gave 68.1 mW and is not used. We
took the ``report.json`` of the whole tile run of 1.1's build, whose 28 input files all hash equal to
ours, and our own ``--only power`` run of the tile gave the same 10.141 mW.

Not run and open
----------------

- No whole sign-off run. The grid, routing, DRC and LVS checks were not run again, since every DEF and
  the GDS are those of Release 1.1.
- The ECO configuration ``signoff/monkfish_ring_eco.toml`` reads the same bumps file and was not run.
- The README's table of targets still gives 1.1's drop of 1.039%, from the old sources.
- The straps stay 1 um off the bump centres. Centring them would move the M8 and M9 mesh and with it the
  released layout and abstract.
- The M7 straps are also centred on their offset, 0.272 um west of the quarter pitch that the grid
  script computes. No document gives their place against the bumps, and nothing here depends on it.
- Each feed point is taken as a 2 um square on the strap. How current spreads from a real bump pad
  through its via to the strap is not modelled.
