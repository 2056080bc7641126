release-8: Release 1.4 from a fresh clone, with the release bars
================================================================

A fresh clone of f63f9f0 with an empty build folder (``build`` a link to a new, empty folder) built both
levels to GDS, with their views, final reports and the revision tree (``make -j3 TOP_TILE_STAGE=final
flow-route flow-gds flow-views flow-final-report top-eco top-gds top-final-report tree``, 2,545 s),
beside ``make release-views-1.3`` (1.3's views from e4956ab, 1,274 s). It started at 23:06:12 UTC on 24
December 2026. The clone was then brought to b18bc04, which adds only the standard block's rows of
``runs/signoff.csv`` (block-hold-1), and ran from 23:59:09 UTC:

- ``make signoff SIGNOFF_ARGS=--release``: exit 0 after 4,601 s;
- ``make handoff``: exit 0 after 160 s;
- ``make handoff-lef-compare`` and ``make handoff-lef-compare-bad``: exit 0;
- ``make handoff-lib-compare``: exit 0.

The run ended at 01:19:01 UTC on 25 December. Its tile and block DEFs are byte for byte those of the
development build on which block-hold-1 recorded the standard block.

Verdicts
--------

::

    SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ring_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monkfish_ring: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS monkfish_ring_1200: 31 passed; not applicable: frozen, antenna, faults

Every run passed ``record`` against ``runs/signoff.csv``, and the standard configurations passed their
goals (tile 4 of 4, block 5 of 5).

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF
     - power (saturated window)
     - drop VDD / VSS at 1.25 times that power
   * - ``ring_tile`` (1.06 GHz)
     - +50.2 / +10.9 ps
     - 9.59 mW (goal 10.14)
     - 0.150% / 0.213% (share 0.6%)
   * - ``ring_tile_1200``
     - +12.3 / +10.9 ps
     - 10.85 mW
     - 0.170% / 0.240%
   * - ``monkfish_ring`` (1.06 GHz)
     - +128.1 / +15.4 ps (goals +30 and +12.1)
     - 143.76 mW (goal 149.25)
     - 1.118% / 0.987% (share 1.8%)
   * - ``monkfish_ring_1200``
     - +35.4 / +15.4 ps
     - 158.33 mW
     - 1.262% / 1.115%

The block's cell area is 6,095.3 um2 in 41,183 cells, and the tile's 2,909.3 um2 in 14,914.

Own checks
----------

``make signoff`` ran them after the four sign-off runs. All passed on the final netlists and databases,
and each refused its bad input:

- scan shift: 4 chains and 5,561 flops in the tile, 32 chains and 51,128 flops in the block;
- chains: 1,390 to 1,391 cells a tile chain (0.07% apart), 1,597 to 1,599 a block chain (0.13%), no
  clock or tile crossing without a lockup latch;
- MBIST through the TAP: 5,239 ring cycles, every macro passing, IDCODE 0x24D5_2001; the stuck cell shows
  macro 5 failing at address 0, and the other release's IDCODE is refused;
- four-state reset, and throughput 100% at ``SLOT_DEPTH`` 4 to 7;
- shares: tile SLVT 36 of 14,914 cells (0.24%), hold buffers 2.74% of cell area; block SLVT 8 of 41,183
  (0.02%), hold buffers 1.36%;
- drop in scan shift: tile 0.051% VDD and 0.049% VSS, block 0.352% and 0.282% (0.403% and 0.331% with
  the tile's);
- flat timing at 833 ps, with both 1.2 GHz runs' parasitics, every mode at SS and FF: setup +25.7 ps at
  SS (``eng4_in_tvalid`` into u_tile4's injection-queue clock gate), hold +11.1 ps at FF (inside
  u_tile4's slot buffer); block insertion 425.4 ps at SS (limit 595), tiles 218.5 to 238.6 ps (limit
  350); skew 45.1 ps between flops (limit 100), 36.7 ps in a tile (limit 80), 66.2 ps over every sink
  with the SRAMs' clock pins. Its bad input failed, as it must.

Hand-off
--------

``make handoff`` gave ``handoff: ring_tile PASS`` and ``handoff: monkfish_ring PASS``, with the SDC of
every mode in both grades read back alone. ``make handoff-lef-compare`` gave ``lef: ring_tile PASS
outline, pins and supply pins equal 1.3's`` and the same for monkfish_ring; each abstract gains the SLVT
implant layers SLVTN and SLVTP over its outline, which the comparison lists with their reason. Its bad
inputs (``eng_in_tvalid`` moved, the M6 obstruction removed) were refused. ``make
handoff-lib-compare`` listed the block's SS model against 1.3's: AHB clock-to-output arcs -127.3 to
+327.9 ps, engine setup arcs -119.3 to +80.3 ps (median +4.8 ps), 4,220 ports in both models.

ECO trials
----------

On the development build of the same layout (its DEFs equal the release's), ``make signoff-eco-block``
and ``make signoff-eco-tile`` built the inverter-pair ECOs from the final databases and ran the six ECO
checks of each level at 833 ps: frozen, equiv, lvs, slack, routing and drc all passed (``SIGNOFF
PARTIAL``, since the six run alone). Block setup +35.4 ps and hold +15.4 ps; tile setup +12.3 ps and
hold +10.9 ps.

Worst paths
-----------

The worst path of each check, mode and corner at SS and FF in the four runs, from
``scripts/worst_paths.py`` on each run folder (TT left out here; slack in ps):

::

    ring_tile           func     SS  output_setup      +50.2  ring_rst_early to eng_out_tvalid
    ring_tile           func     SS  setup            +105.3  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile           func     SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile           func     SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile           func     FF  output_setup      +87.4  ring_rst_early to eng_out_tvalid
    ring_tile           func     FF  setup            +175.1  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile           func     FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile           func     FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    ring_tile           shift    SS  setup           +4459.9  scan_en to u_slot_buffer.g_entry[2].u_entry.g_gate[0].u_gate.u_icg/SE
    ring_tile           shift    SS  output_setup    +4932.8  u_spill_port.u_refill.g_gate[0].bits[59]$_DFF_P_/QN to scan_out[2]
    ring_tile           shift    SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile           shift    SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile           shift    FF  setup           +4704.0  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile           shift    FF  output_setup    +5067.0  u_spill_port.u_refill.g_gate[0].bits[59]$_DFF_P_/QN to scan_out[2]
    ring_tile           shift    FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile           shift    FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    ring_tile           capture  SS  output_setup      +50.2  ring_rst_early to eng_out_tvalid
    ring_tile           capture  SS  setup            +105.3  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile           capture  SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile           capture  SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile           capture  FF  output_setup      +87.4  ring_rst_early to eng_out_tvalid
    ring_tile           capture  FF  setup            +175.1  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile           capture  FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile           capture  FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    ring_tile_1200      func     SS  setup             +12.3  ring_in_slot[252] to u_link.link_in_for_stop$_SDFF_PP0_/D
    ring_tile_1200      func     SS  output_setup      +50.2  ring_rst_early to eng_out_tvalid
    ring_tile_1200      func     SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile_1200      func     SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile_1200      func     FF  output_setup      +87.4  ring_rst_early to eng_out_tvalid
    ring_tile_1200      func     FF  setup            +114.8  ring_in_slot[252] to u_link.link_in_for_stop$_SDFF_PP0_/D
    ring_tile_1200      func     FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile_1200      func     FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    ring_tile_1200      shift    SS  setup           +4459.9  scan_en to u_slot_buffer.g_entry[2].u_entry.g_gate[0].u_gate.u_icg/SE
    ring_tile_1200      shift    SS  output_setup    +4932.8  u_spill_port.u_refill.g_gate[0].bits[59]$_DFF_P_/QN to scan_out[2]
    ring_tile_1200      shift    SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile_1200      shift    SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile_1200      shift    FF  setup           +4704.0  scan_in[3] to u_injection_queue.g_entry[3].u_entry.g_gate[1].bits[124]$_DFF_P_/SI
    ring_tile_1200      shift    FF  output_setup    +5067.0  u_spill_port.u_refill.g_gate[0].bits[59]$_DFF_P_/QN to scan_out[2]
    ring_tile_1200      shift    FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile_1200      shift    FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    ring_tile_1200      capture  SS  setup             +12.3  ring_in_slot[252] to u_link.link_in_for_stop$_SDFF_PP0_/D
    ring_tile_1200      capture  SS  output_setup      +50.2  ring_rst_early to eng_out_tvalid
    ring_tile_1200      capture  SS  hold              +11.7  refill_data[138] to u_spill_port.u_refill.g_gate[2].bits[138]$_DFF_P_/D
    ring_tile_1200      capture  SS  output_hold       +74.8  u_link.link_out_entry[98]$_DFF_P_/QN to ring_out_slot[98]
    ring_tile_1200      capture  FF  output_setup      +87.4  ring_rst_early to eng_out_tvalid
    ring_tile_1200      capture  FF  setup            +114.8  ring_in_slot[252] to u_link.link_in_for_stop$_SDFF_PP0_/D
    ring_tile_1200      capture  FF  hold              +10.9  eng_in_tdata[148] to u_injection_queue.g_entry[2].u_entry.g_gate[2].bits[148]$_DFF_P_/D
    ring_tile_1200      capture  FF  output_hold       +28.1  u_spill_port.spill_valid$_SDFF_PP0_/QN to spill_valid
    monkfish_ring       func     SS  setup            +145.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring       func     SS  output_setup     +128.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring       func     SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring       func     SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       func     FF  setup            +310.9  scan_lockup_8/Q to u_tile2/scan_in[0]
    monkfish_ring       func     FF  output_setup     +297.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring       func     FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring       func     FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       shift    SS  setup            +634.8  u_mbist.status_snapshot[51]$_DFFE_PP_/QN to u_tap.status_copy_q[51]$_DFFE_PP0P_/D
    monkfish_ring       shift    SS  output_setup     +516.9  u_tap.tdo_en$_DFF_NN0_/QN to tap_tdo_en
    monkfish_ring       shift    SS  hold              +30.2  u_ring_registers.read_data[10]$_DFFE_PP_/QN to u_registers.ring_data_q[10]$_DFFE_PP_/D
    monkfish_ring       shift    SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       shift    FF  setup            +807.5  u_mbist.status_snapshot[51]$_DFFE_PP_/QN to u_tap.status_copy_q[51]$_DFFE_PP0P_/D
    monkfish_ring       shift    FF  output_setup     +750.4  u_tap.tdo_en$_DFF_NN0_/QN to tap_tdo_en
    monkfish_ring       shift    FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring       shift    FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       capture  SS  setup            +145.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring       capture  SS  output_setup     +128.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring       capture  SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring       capture  SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       capture  FF  setup            +310.9  scan_lockup_8/Q to u_tile2/scan_in[0]
    monkfish_ring       capture  FF  output_setup     +297.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring       capture  FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring       capture  FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       mbist    SS  setup            +145.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring       mbist    SS  output_setup     +128.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring       mbist    SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring       mbist    SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring       mbist    FF  setup            +310.9  scan_lockup_8/Q to u_tile2/scan_in[0]
    monkfish_ring       mbist    FF  output_setup     +297.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring       mbist    FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring       mbist    FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  func     SS  setup             +35.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring_1200  func     SS  output_setup      +67.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring_1200  func     SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring_1200  func     SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  func     FF  setup            +217.0  eng5_in_tvalid to u_tile5/eng_in_tvalid
    monkfish_ring_1200  func     FF  output_setup     +236.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring_1200  func     FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring_1200  func     FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  shift    SS  setup            +524.8  u_mbist.status_snapshot[51]$_DFFE_PP_/QN to u_tap.status_copy_q[51]$_DFFE_PP0P_/D
    monkfish_ring_1200  shift    SS  output_setup     +516.9  u_tap.tdo_en$_DFF_NN0_/QN to tap_tdo_en
    monkfish_ring_1200  shift    SS  hold              +30.2  u_ring_registers.read_data[10]$_DFFE_PP_/QN to u_registers.ring_data_q[10]$_DFFE_PP_/D
    monkfish_ring_1200  shift    SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  shift    FF  setup            +697.5  u_mbist.status_snapshot[51]$_DFFE_PP_/QN to u_tap.status_copy_q[51]$_DFFE_PP0P_/D
    monkfish_ring_1200  shift    FF  output_setup     +750.4  u_tap.tdo_en$_DFF_NN0_/QN to tap_tdo_en
    monkfish_ring_1200  shift    FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring_1200  shift    FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  capture  SS  setup             +35.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring_1200  capture  SS  output_setup      +67.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring_1200  capture  SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring_1200  capture  SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  capture  FF  setup            +217.0  eng5_in_tvalid to u_tile5/eng_in_tvalid
    monkfish_ring_1200  capture  FF  output_setup     +236.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring_1200  capture  FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring_1200  capture  FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  mbist    SS  setup             +35.4  eng4_in_tdata[252] to u_tile4/eng_in_tdata[252]
    monkfish_ring_1200  mbist    SS  output_setup      +67.1  u_tile1/scan_out[2] to scan_out[6]
    monkfish_ring_1200  mbist    SS  hold              +36.7  u_ring_registers.count_q[225]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[7]$_SDFFE_PP0P_/SI
    monkfish_ring_1200  mbist    SS  output_hold      +138.5  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]
    monkfish_ring_1200  mbist    FF  setup            +217.0  eng5_in_tvalid to u_tile5/eng_in_tvalid
    monkfish_ring_1200  mbist    FF  output_setup     +236.1  u_tile1/scan_out[0] to scan_out[4]
    monkfish_ring_1200  mbist    FF  hold              +15.4  scan_in[3] to u_bank1.g_stop[0].g_entry[1].entry_q[25]$_DFF_P_/SI
    monkfish_ring_1200  mbist    FF  output_hold       +69.4  u_tile6/eng_out_tdata[231] to eng6_out_tdata[231]

Power by group at 1.2 GHz
-------------------------

From ``make power-breakdown`` on the 1.2 GHz runs. The 1.3 figures are from its own run at 1.06 GHz
(signoff-top-8's build); leakage is at TT, sign-off's power corner.

===========================  ==================  ==================
tile                         1.3 at 1.06 GHz     1.4 at 1.2 GHz
===========================  ==================  ==================
clock                        1.382 mW            1.598 mW
registers                    5.102 mW            5.788 mW
combinational                2.832 mW            3.207 mW
hold buffers                 (in 9.522)          0.261 mW
leakage RVT / LVT / SLVT     2.3 / 1.5 / 0 uW    2.2 / 2.2 / 0.5 uW
total                        9.522 mW            10.854 mW
===========================  ==================  ==================

The block at 1.2 GHz: clock 1.736 mW, registers 2.453 mW, combinational 8.323 mW (port buffers 3.267,
setup repair 5.015), hold buffers 0.124 mW, and 145.697 mW of macros: the SRAMs' Liberty power 26.866 mW,
the specification's 4 mW a macro (32.000 mW), and eight tiles at their own run's 10.854 mW (86.831 mW);
158.333 mW in all. Leakage RVT 8.0 uW, LVT 2.7 uW, SLVT 0.3 uW.

Hold buffers by class
---------------------

From ``make holdbuf-breakdown`` on the final databases with the 1.2 GHz runs' FF parasitics:

- tile, 1,106 cells, 79.8 um2, 2.74% of cell area: engine inputs 508 (1.31%), ring inputs 322 (0.88%),
  spill inputs 144, spill outputs 71, ring outputs 27, status outputs 13, config inputs 9, scan shift 6,
  internal 4, reset inputs 2;
- block, 1,050 cells, 83.1 um2, 1.36% of its own cell area: into the SRAMs 527 (0.68%), tile engine
  outputs 278 (0.36%), scan shift 126, internal 56, scan inputs 36, tile status outputs 15, reset inputs
  4, scan lockups 4, tile spill outputs 4.

CI
--

``HOME=<empty folder> nice -n 19 bash .ci/run`` in a fresh clone of b18bc04, beside the release run: 11
passed, 0 failed, exit 0, in about 700 s. The same command on bf1307d, which adds this record, the
README and a paragraph of the constraints note, gave 11 passed, 0 failed, exit 0.

The layout picture of the routed block (``pictures/monkfish_ring_route.png``) was drawn again from
this layout (``make top-picture-final`` on the development build, whose DEF equals the release's).
