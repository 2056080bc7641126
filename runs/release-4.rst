release-4: Release 1.2 from a fresh clone
=========================================

In a fresh clone of the release commit ad1bd20901d41ca5acf992a50a087b49fac16cca ("README: Release 1.2,
with 1.1's and 1.2's figures side by side, the revision and its patch, what 1.1 left open and what stays
open"), with an empty build folder, a script ran these steps in order (times UTC, wall time, default
thread counts):

=============================================  ===========  ===========  ====
command                                        start        wall time    exit
=============================================  ===========  ===========  ====
``make signoff SIGNOFF_ARGS=--release``        01:41:20     44 min 52 s  0
``make handoff``                               02:26:12     1 min 43 s   0
``make handoff-lef-compare``                   02:27:55     8 min 52 s   0
``make handoff-lef-compare-bad``               02:36:47     5 s          0
``make handoff-lib-compare``                   02:36:52     11 s         0
``make gds-base-compare``                      02:37:03     71 s         0
``make gds-base-compare-bad``                  02:38:14     2 min 25 s   0
``make eco-bench-old-netlist``                 02:40:39     6 s          0
``make TOP_TILE_STAGE=final eco-splice-bad``   02:40:45     14 s         0
=============================================  ===========  ===========  ====

The script took 60 minutes, from 01:41:20 to 02:40:59. The LEF comparison includes building 1.1's
abstracts and SS model from 0c97c57 in ``build/release-1.1``. For its first ten minutes make signoff ran
beside CI on the same commit at a lower priority (ci-6).

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monkfish_ring_eco: 32 passed; not applicable: antenna, faults
    mbist: IDCODE 0x24d52001, expected 0x24d52001
    MBIST PASS 5239 ring cycles
    chains: the revision's chains equal its base's (6745 lines)
    gds-compare: PASS, the 13 base layers are equal; 40 other layers reported
    checks: the scan shift check refused the tile with a flop left out, as it must
    checks: MBIST reported macro 5 failing at address 0 and no other macro, as it must
    checks: MBIST refused the netlist against the other release's IDCODE, as it must
    checks: the reset check refused the block with ahb_hresp unknown, as it must
    checks: the throughput check refused the half-rate ingress, as it must
    chains: the chains of the tile with a cut scan input were refused, as they must be
    chains: the comparison refused the tile's chains in place of the block's, as it must
    checks: the share check refused the SLVT tile and the tightened hold limit, as it must
    checks: the drop check refused the tile's tightened limit and the block's single feed, as it must
    checks: flat timing refused the block with the parasitics of u_tile3 left out, as it must
    gds-compare: the comparison refused the moved cell on its base layers, as it must
    handoff: ring_tile PASS
    handoff: monkfish_ring PASS
    lef: ring_tile PASS outline, pins and supply pins equal 1.1's
    lef: monkfish_ring PASS outline, pins and supply pins equal 1.1's
    handoff: the comparison refused the abstract with eng_in_tvalid moved, as it must
    handoff: the comparison refused the abstract without its M6 obstruction, as it must
    liberty: 4220 ports in both models, 43887 values compared, 0 in one model only
    eco-bench: every run failed on ID and IDCODE alone, as the revision's bench must on 1.1's netlist
    eco: the splice refused the fix above M3 and the moved net _00001_, as it must

Under the release bars both whole runs compared their figures with runs/signoff.csv (65 of 65 at the
tile, 66 of 66 at the revised block) and passed.

The Liberty listing against 1.1 gives the same differences as handoff-2: the AHB read data's
clock-to-output grew by up to 247 ps, and every other engine, AHB and TAP value moved by less than
2.5 ps.

Not run here: the tile's ECO trial and the six-check ECO sign-off targets (``signoff-eco-tile``,
``signoff-eco-block``), which make signoff's whole run of the revised block covers for the block, and
the base block's whole run (``make signoff-base``).
