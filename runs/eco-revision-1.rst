eco-revision-1: the metal-only revision of the block (Release 1.2)
==================================================================

Release 1.2 reads its own revision codes: ``ID`` 0x4D4B_5202 and IDCODE 0x24D5_2001, against
0x4D4B_5201 and 0x14D5_2001 in 1.1. The RTL is locked, so the change is two patches in
``eco/block_revision_id/`` and a gate-level fix on 1.1's spares, ``eco/block_revision_id.tcl``. This
record covers how the fix was derived, what the ECO stage did with it, and the sign-off of the revised
block. The stage ran in the build of signoff-top-7 with::

    make TOP_TILE_STAGE=final eco-trial-block

From the patch to the gates
---------------------------

The patched RTL was synthesized with the frozen script and settings. The two netlists cannot be compared
line by line, since synthesis numbers its nets afresh, so the fan-in of each output and register was
traced in both to the registers. Four points differ, as the two constants say: ``ahb_hrdata[0]`` and
``[1]`` (the ``ID`` read), and the D inputs of ``u_tap.dr_shift_q[28]`` and ``[29]`` (the IDCODE
capture). Synthesis restructured those cones, so the fix does not copy the patched netlist's gates. It
corrects each bit where 1.1's value leaves its logic, from decode nets that 1.1's final database keeps:

=====================  ==================================================  ====================================
point                  fix                                                 nets of 1.1 that it reads
=====================  ==================================================  ====================================
``ahb_hrdata[0]``      AND with the complement of the ID select            output of inverter ``_22708_``
``ahb_hrdata[1]``      OR with the ID select                               output of inverter ``_22717_``
ID select              NOR and OR of ``_12294_`` (ring_q, index_q[1:0])    ``_12294_``, ``_12283_``
                       and ``_12283_`` (index_q[2])
IDCODE capture         NOR of ``_21700_`` (Capture-DR) and ``_21708_``     ``_21700_``, ``_21708_``, QN of
                       (instruction_q[2:0] = 001), with instruction_q[3]   ``instruction_q[3]``
``dr_shift_q[28]``     AO21 into the B input of its OAI21 ``_32223_``      ``_21771_``
``dr_shift_q[29]``     NAND and AND into the inverter ``_32225_``          ``_21773_``
=====================  ==================================================  ====================================

A first description fixed the bits at the registers' D pins and at the inputs of the ID bits' output
inverters. Its nets reach M5 and M6 in 1.1, and the splice refused it: rerouting them on M1 to M4
removed their M5 and M6 wires (``the change touches V4, M5, V5, M6, above M4``). The fix therefore
reads the ID bits after their inverters, whose nets stay on M3, and acts on IDCODE one gate ahead of
the registers, on nets that stay on M2 and M3.

The stage
---------

=========================  ===========================================================================
spares (eight, three       ``spare_6_5_or2_0``, ``spare_6_5_nor2_1`` (ID select); ``spare_4_5_and2_0``,
clusters)                  ``spare_4_5_or2_0`` (ID bits); ``spare_8_5_nor2_0``, ``spare_8_5_nand2_1``,
                           ``spare_8_5_ao21_0``, ``spare_8_5_and2_0`` (IDCODE)
spare to its pins          0.3 to 12.8 um from the centre of the pins on its nets
nets whose wiring changed  20: 8 new (``eco_*``), 9 of 1.1 that gained or lost a pin, 3 tie nets
                           ``spare_{4_5,6_5,8_5}_low``
layers touched             M1, V1, M2, V2, M3, V3, M4, every net on these alone
nets held in routing       54,149 with 1,685,299 shapes
other nets changed         0 (the splice compares every net of the DEF with 1.1's)
cells added, removed,      0
resized, moved
run time                   4.8 s mapping, 6.4 s routing, 0 violations
=========================  ===========================================================================

The picture shows the fix's wiring from x = 85 to 175 um and y = 90 to 115 um, with every other net's
wires left out and M5 and up hidden: the ID bits' cluster on the left, the ID select in the middle and
the IDCODE cluster on the right. ``make eco-picture ECO_PICTURE_AREA="85 90 175 115"`` wrote it
(``flow/picture_eco.tcl``).

.. image:: pictures/monkfish_ring_eco.png
   :width: 600

Every net whose wiring changed, from ``eco_wiring.txt``:

- New: ``eco_id_read``, ``eco_id_read_n``, ``eco_hrdata_0``, ``eco_hrdata_1``, ``eco_capture_code``,
  ``eco_capture_idcode_n``, ``eco_idcode_28``, ``eco_idcode_29_n``.
- Of 1.1: ``_06645_``, ``_12283_``, ``_12294_``, ``_21700_``, ``_21708_``, ``_21771_``, ``_21773_``,
  ``net15627``, ``net15704``.
- Tie nets: ``spare_4_5_low``, ``spare_6_5_low``, ``spare_8_5_low``.

Each lies on M1 to M4 and V1 to V3 alone. ``net15627`` and ``net15704`` now connect the ID bits' output
inverters to the new gates, which drive the output buffers.

Slack at the moved pins, mode func, extracted wires, from the stage's log (setup at SS, hold at FF):

========================  ============  ============  ============  ============
pin                       setup before  setup after   hold before   hold after
========================  ============  ============  ============  ============
``rebuffer30526/A``       552.5 ps      366.7 ps      188.8 ps      207.6 ps
(``ahb_hrdata[0]``)
``rebuffer26469/A``       554.3 ps      290.9 ps      174.8 ps      219.4 ps
(``ahb_hrdata[1]``)
``_32223_/B``             19,341.3 ps   19,232.1 ps   59.4 ps       88.3 ps
(IDCODE bit 28)
``_32225_/A``             19,151.9 ps   19,081.6 ps   58.4 ps       86.7 ps
(IDCODE bit 29)
========================  ============  ============  ============  ============

The ID bits lose up to 263 ps, since the ID select runs through two spares 46 um from the output
buffers, but keep 290 ps against the AHB budget. The SS model's clock-to-output of ``ahb_hrdata[0]`` and
``[1]`` grew by up to 173 and 247 ps against 1.1's, and 18 other read-data bits by 4 to 37 ps, since the
ID select loads ``_12283_`` (handoff-2). The chip must time the AHB read data with 1.2's model.

Checks of the stage
-------------------

- The splice refused a fix on M4 with M3 as the top layer, and a patched DEF in which one other net
  (``_00001_``) was moved by one database unit (``make eco-splice-bad``).
- The first description above was refused for its M5 and M6 wires.
- The tile's inverter-pair trial ran through the same four steps: 4 nets changed, 16,781 held, 0
  violations, M1 to M6 as its configuration allows.

Sign-off
--------

A partial run of the block's ECO configuration passed lock, design, equiv, rtl, frozen (19 of 19) and
routing, and goals failed only on figures that such a run does not measure. The whole runs are
signoff-top-7 (from our build) and release-4 (from a fresh clone).
