signoff-top-8: sign-off of Release 1.3 before the release run
=============================================================

Both levels of Release 1.3 were signed off in the build of main, each in its full configuration, and
the project's own checks ran on the final netlists and databases. The tile passed. The block passed
every check but one goal: it draws 143.32 mW against 1.3's target of 143.3 mW.

Runs
----

- Tile: ``signoff run signoff/ring_tile.toml -j 6 -D build=build --release`` (from ``make signoff-tile
  SIGNOFF_ARGS=--release``): ``SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults``, record 65 of 65, goals 4 of 4 (power 9.5216 mW at most 9.63,
  setup 48.3 ps at least 47.0, hold 9.8 ps at least 9.1, die 4,814.5 um2).
- Block, first run, on the layout whose recovery stage sized no cell: ``--release``, ``SIGNOFF FAIL``
  on goals (power 143.38 mW) and record (1.2's figures in runs/signoff.csv). Setup +36.5 ps, hold
  +13.0 ps.
- Block, final: ``signoff run signoff/monkfish_ring.toml -j 10 -D build=build --record``, which renews
  the block's rows of runs/signoff.csv: ``SIGNOFF FAIL monkfish_ring: 29 passed; failed: goals``. Goals
  4 of 5: ``power_mw 143.32 (at most 143.3)``; setup 39.975 ps (at least 30), hold 12.696 ps (at least
  12.1), throughput 100%, die 83,871 um2. The record check is not applicable in a recording run.
- Own checks (``make -k ... checks chains check-cell-shares check-ir-shift`` and their bad inputs, then
  ``check-flat-timing check-flat-timing-bad``): every one passed and every bad input was refused. Scan
  shift 4 chains and 5,561 flops in the tile, 32 chains and 51,128 flops through the block; MBIST 5,239
  cycles reading IDCODE 0x24d52001; reset X pass; chains 32 of 1,597 to 1,599 cells, 0.13% apart, with
  every crossing behind a lockup latch; shares tile 2.43% and block 1.92% hold buffers, 0% SLVT; drop in
  shift tile 0.062%, block 0.352% VDD and 0.283% VSS.
- Flat timing through both levels: +29.5 ps setup at SS (``eng4_in_tdata[253]`` into u_tile4), +11.7
  ps hold at FF, block insertion 430.2 / 259.3 ps at SS / FF, skew between flops 34.4 / 25.1 ps, over
  every sink 65.7 / 38.1 ps, in a tile 18.1 ps.

The block's power
-----------------

The block's power is its own cells, the SRAMs at their Liberty power and 4 mW each, and eight times the
tile's own run (power-2). The tile gave 8 x 0.62 = 4.95 mW. The block's own cells draw 11.3 mW against
12.27 mW in 1.2. Three attempts at the last 0.08 mW:

=============================================================  ============  ===========  =========
attempt                                                        block power   setup / hold  result
=============================================================  ============  ===========  =========
recovery stage sizing at 40 ps, then 32 ps, then 50% and 80%   143.38 mW     +36.5 / +13.0 taken back
of the paths (``repair_timing -recover_power``)                                           by the router
hold repair of the misses alone in the routed ECO stage, to    143.32 mW     +40.0 / +12.7 kept
13 ps (285 buffers on ends that met the margin taken out)
the same on global routes (565 hold buffers, not 1,448)        not measured  --            u_tile1 10.3 ps
                                                                                          off, stage stopped
=============================================================  ============  ===========  =========

The sizing was taken back each time with ``RSZ-9930 The repair is taken back (WNS 31.832, TNS -0.2)``.
The setting of 32 ps stays in the settings, where it sizes nothing.

Worst paths
-----------

Each mode's worst register and port paths at SS and FF, from ``python3 scripts/worst_paths.py`` on each
run folder (TT left out). The tile:

=======  ======  ======  ========  ====================================================================================================
mode     corner  check   slack     path                                                                                                
=======  ======  ======  ========  ====================================================================================================
func     SS      setup   +49.5     eng_in_tdata[253] to u_injection_queue.head_dest_onehot[0]$_DFF_P_/D
func     SS      hold    +11.1     refill_data[74] to u_spill_port.u_refill.g_gate[1].bits[74]$_DFF_P_/D
func     FF      setup   +171.8    scan_in[2] to u_slot_buffer.g_entry[5].u_entry.g_gate[3].bits[206]$_DFF_P_/SI
func     FF      hold    +9.8      eng_in_tdata[44] to u_injection_queue.g_entry[1].u_entry.g_gate[0].bits[44]$_DFF_P_/D
shift    SS      setup   +4163.8   scan_en to u_egress_buffer.g_entry[1].u_entry.g_gate[3].bits[215]$_DFF_P_/SE
shift    SS      hold    +11.1     refill_data[74] to u_spill_port.u_refill.g_gate[1].bits[74]$_DFF_P_/D
shift    FF      setup   +4675.3   scan_en to u_egress_buffer.g_entry[2].u_entry.g_gate[3].bits[201]$_DFF_P_/SE
shift    FF      hold    +9.8      eng_in_tdata[44] to u_injection_queue.g_entry[1].u_entry.g_gate[0].bits[44]$_DFF_P_/D
capture  SS      setup   +49.5     eng_in_tdata[253] to u_injection_queue.head_dest_onehot[0]$_DFF_P_/D
capture  SS      hold    +11.1     refill_data[74] to u_spill_port.u_refill.g_gate[1].bits[74]$_DFF_P_/D
capture  FF      setup   +171.8    scan_in[2] to u_slot_buffer.g_entry[5].u_entry.g_gate[3].bits[206]$_DFF_P_/SI
capture  FF      hold    +9.8      eng_in_tdata[44] to u_injection_queue.g_entry[1].u_entry.g_gate[0].bits[44]$_DFF_P_/D
=======  ======  ======  ========  ====================================================================================================

The block:

=======  ======  ======  ========  ====================================================================================================
mode     corner  check   slack     path                                                                                                
=======  ======  ======  ========  ====================================================================================================
func     SS      setup   +40.0     eng4_in_tdata[253] to u_tile4/eng_in_tdata[253]
func     SS      hold    +35.4     u_ring_registers.count_q[163]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[323]$_SDFFE_PP0P_/SI
func     FF      setup   +279.4    eng5_in_tdata[253] to u_tile5/eng_in_tdata[253]
func     FF      hold    +12.7     u_bank3.g_stop[0].g_entry[0].entry_q[152]$_DFF_P_/QN to u_bank3.g_stop[1].g_entry[1].entry_q[168]$_DFF_P_/SI
shift    SS      setup   +647.9    u_mbist.status_snapshot[47]$_DFFE_PP_/QN to u_tap.status_copy_q[47]$_DFFE_PP0P_/D
shift    SS      hold    +35.4     u_ring_registers.count_q[163]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[323]$_SDFFE_PP0P_/SI
shift    FF      setup   +813.6    u_mbist.status_snapshot[47]$_DFFE_PP_/QN to u_tap.status_copy_q[47]$_DFFE_PP0P_/D
shift    FF      hold    +12.7     u_bank3.g_stop[0].g_entry[0].entry_q[152]$_DFF_P_/QN to u_bank3.g_stop[1].g_entry[1].entry_q[168]$_DFF_P_/SI
capture  SS      setup   +40.0     eng4_in_tdata[253] to u_tile4/eng_in_tdata[253]
capture  SS      hold    +35.4     u_ring_registers.count_q[163]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[323]$_SDFFE_PP0P_/SI
capture  FF      setup   +279.4    eng5_in_tdata[253] to u_tile5/eng_in_tdata[253]
capture  FF      hold    +12.7     u_bank3.g_stop[0].g_entry[0].entry_q[152]$_DFF_P_/QN to u_bank3.g_stop[1].g_entry[1].entry_q[168]$_DFF_P_/SI
mbist    SS      setup   +40.0     eng4_in_tdata[253] to u_tile4/eng_in_tdata[253]
mbist    SS      hold    +35.4     u_ring_registers.count_q[163]$_SDFFE_PP0P_/QN to u_ring_registers.count_q[323]$_SDFFE_PP0P_/SI
mbist    FF      setup   +279.4    eng5_in_tdata[253] to u_tile5/eng_in_tdata[253]
mbist    FF      hold    +12.7     u_bank3.g_stop[0].g_entry[0].entry_q[152]$_DFF_P_/QN to u_bank3.g_stop[1].g_entry[1].entry_q[168]$_DFF_P_/SI
=======  ======  ======  ========  ====================================================================================================

Not run here: the hand-off and its comparisons (handoff-3), and the release bars on the block's final
run, which release-5 applies.
