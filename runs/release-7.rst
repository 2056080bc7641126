release-7: the four configurations on a fresh clone of Release 1.4's layout
==========================================================================

A fresh clone of cc9dd40, with an empty build folder, built both levels and 1.3's views
(``release-views-1.3``) in 38 minutes. The clone was then brought to cce53b3 and later to 134e159, whose
changes since cc9dd40 are records, documents and the hand-off's obstruction list, so the layout is
cc9dd40's. Its tile and block DEFs are byte for byte those of the last development build
(grade-build-1).

The four sign-off runs were made with ``--record``, without the release bars, because sign-off refuses
``--release --record`` together ("CI and releases compare figures with the record; write it in a run of
your own"). They wrote the rows of ``runs/signoff.csv``. The release run, which compares with those
rows, was not made in this session.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - power (saturated window)
     - drop
   * - ``ring_tile`` (1.06 GHz)
     - SIGNOFF PASS, 27 passed, goals 4 of 4
     - +50.2 / +10.9 ps
     - 9.59 mW (goal 10.14)
     - 0.213%
   * - ``ring_tile_1200``
     - SIGNOFF PASS, 27 passed
     - +12.3 / +10.9 ps
     - 10.85 mW
     - 0.240%
   * - ``monkfish_ring`` (1.06 GHz)
     - SIGNOFF FAIL, 29 passed, failed: goals
     - +128.1 / +11.8 ps
     - 153.86 mW (goal 149.25)
     - 1.255%
   * - ``monkfish_ring_1200``
     - SIGNOFF PASS, 30 passed
     - +35.4 / +11.8 ps
     - 158.33 mW
     - 1.262%

``record`` is not applicable in a recording run.

The standard block's goals
--------------------------

::

    ('power_mw', 'fail', '153.86 (at most 149.25)')
    ('hold_slack_ns', 'fail', '0.011838 (at least 0.0121)')

The power breakdown (``scripts/power_breakdown.py``) refused the run: "the run's note on each tile
([10.85]) does not match the tile run's 9.591 mW". The standard block's configuration named no tile
report, and sign-off took the 1.2 GHz tile's run, so each tile counted at 10.85 mW. Commit 82d87b9 names the standard tile run, and a partial run of power, goals and levels with it
(``--only power,goals,levels``) gave 143.76 mW, with the note "each ring_tile counts with the 9.591 mW
of its own run" and the power goal passing. The hold
goal (+12.1 ps, 1.2's figure, kept from 1.3) is missed by 0.3 ps; the block's own hold repair aims at 13
ps on the flow's extraction.

Own checks
----------

All passed on the final netlists and databases, and each refused its bad input:

- scan shift: 4 chains and 5,561 flops in the tile, 32 chains and 51,128 flops in the block;
- chains: 1,390 to 1,391 cells a tile chain, 1,597 to 1,599 a block chain (0.13% apart), no crossing
  without a lockup latch;
- MBIST through the TAP: 5,239 ring cycles, every macro passing, IDCODE 0x24D5_2001; the stuck cell shows
  macro 5 failing at address 0;
- four-state reset, throughput 100% at ``SLOT_DEPTH`` 4 to 7;
- shares: tile SLVT 36 of 14,914 cells (0.24%), hold buffers 2.74%; block SLVT 8 of 41,160 (0.02%),
  hold buffers 1.34% of its own cell area;
- drop in scan shift: tile 0.051% VDD and 0.049% VSS, block 0.352% and 0.282%;
- flat timing at 833 ps, every mode at SS and FF: setup +25.7 ps at SS (``eng4_in_tvalid`` into u_tile4's
  head-decode gate), hold +11.1 ps at FF; block insertion 425.4 ps at SS, skew between flops 45.1 ps,
  in a tile 36.7 ps. This run took the block's parasitics from its standard-grade run, the same layout
  and extraction, since the 1.2 GHz run had not ended; its bad input was not run in it.

Hand-off
--------

``make handoff`` passed the read-back of both levels, with the SDC of every mode in both grades.
``make handoff-lef-compare`` first failed on the new obstruction layers SLVTN and SLVTP, which each
abstract gains with its SLVT cells, over the whole outline as it has LVTN and RVTN. With the two layers
listed (134e159) it passes: outline, pins and supply pins equal 1.3's. The bad inputs (a moved pin, a
removed obstruction) were refused. The SS model against 1.3's: AHB clock-to-output arcs -127.3 to
+327.9 ps, engine setup arcs -119.3 to +80.3 ps (median +4.8 ps).

Worst paths at 833 ps
---------------------

``func`` in sign-off (``scripts/worst_paths.py``):

::

    ring_tile_1200      SS setup  +12.3  ring_in_slot[252] to u_link.link_in_for_stop
    ring_tile_1200      SS output +50.2  ring_rst_early to eng_out_tvalid
    ring_tile_1200      FF hold   +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2]...bits[148]
    monkfish_ring_1200  SS setup  +35.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring_1200  FF hold   +11.8  scan_in[4] to u_bank1.g_stop[1].g_entry[0].entry_q[14]/SI

Block at 1.2 GHz by group: clock 1.736 mW, registers 2.453 mW, combinational 8.323 mW (port buffers
3.267, setup repair 5.015), hold buffers 0.123 mW, the instance table 39.50 mW with the SRAMs' Liberty
power, plus 8 SRAMs at 4 mW and 8 tiles at 10.85 mW; leakage RVT 8.0 uW, LVT 2.7 uW, SLVT 0.3 uW.

Power at 1.2 GHz by group, tile
-------------------------------

===========================  ==================  ==================
group                        1.3 at 1.06 GHz     1.4 at 1.2 GHz
===========================  ==================  ==================
clock                        1.382 mW            1.598 mW
registers                    5.102 mW            5.788 mW
combinational                2.832 mW            3.207 mW
hold buffers                 (in 9.522)          0.261 mW
leakage RVT / LVT / SLVT     2.3 / 1.5 / 0 uW    2.2 / 2.2 / 0.5 uW
total                        9.522 mW            10.854 mW
===========================  ==================  ==================

The 1.3 figures are from 1.3's own run (signoff-top-8's build). Leakage is at TT, sign-off's power
corner.

Not done
--------

- The release run with ``--release`` in a fresh clone.
- The standard block's run again with the tile run named, and its row of the record.
- CI on the final commit: it passed on cce53b3 (11 passed, 0 failed), whose build files are the final
  commit's but for ``signoff/monkfish_ring.toml`` and the hand-off's obstruction list.
