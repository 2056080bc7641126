tile-recovery-1: hold buffers and power taken back in the tile
==============================================================

Release 1.2's tile carried 2,478 hold buffers (6.54% of its cell area) and drew 10.14 mW in the saturated
window. We relaid it from the same floorplan, pins, grid and placement, with a new scan order, other hold
cells, hold repair of the misses alone, a recovery stage after routing and a smaller clock tree. The
final database has 1,071 hold buffers (2.41%) and draws 9.52 mW, with sign-off setup and hold better
than 1.2's. Its LEF is byte for byte 1.2's.

The layout was built from the floorplan with ``make flow-route flow-views flow-gds flow-final-report
TOOLS_THREADS=4``. Sign-off's figures come from ``signoff run signoff/ring_tile.toml --only power,ir -j 2
--out build/signoff/tile_power_8`` and ``--only slack,electrical,clocks -j 2 --out
build/signoff/tile_slack_8``, each with ``-D build=FOLDER`` naming a copy of that build's final DEF,
database and netlists, so that the flow could go on while they ran. 1.2's figures are release-4's.

Causes
------

We sorted every hold buffer by the ports and pins at the two ends of the paths through it: a walk of its
fan-in to the start points and of its fan-out to the end points, on the final database. The script that
counts them is not in the repository. In 1.2 the buffers fell into three causes.

- Scan shift (802 cells, 58.8 um2). The chains were stitched by place after the first placement, so most
  shift hops ran from one clock leaf to another and saw its offset. Clock to QN is not the cause: at FF
  it is about 37 ps against an SI hold time of about 8 ps and 8 ps of uncertainty, which leaves about
  21 ps where launch and capture share a leaf.
- Port budgets (1,674 cells). The engine inputs may change 30 ps before the reference register's clock,
  and the ring and spill inputs 20 ps after it, while their capture flops sit about 20 ps after the mean
  arrival at FF.
- Over-padding. Hold repair pads the ends that miss and also ends that meet the margin narrowly: on the
  routed database it put in 323 buffers for 32 failing ends. Each stage then added to what the one before
  had laid, and the flow ended at +10.0 ps with most padded paths at 15 to 35 ps.

Power followed the hold buffers (0.66 mW) and the clock tree, whose 49 BUFx12f drew 0.86 mW of the
clock buffers' 1.49 mW.

Changes
-------

- Scan order (flow/cts.tcl). Once the tree is built, the four chains are stitched again along it, depth
  first, taking the nearest branch and then the nearest flop. They keep their flops, ports and lengths,
  and each chain's last flop stays last, because the way from it to scan_out passes cells that the logic
  shares. 5,167 of the 5,557 links lie inside one leaf branch.
- Delay cells. Hold repair may use HB1xp67 to HB4xp67, which give two to three times the delay of a BUFx2
  for their area at FF. Synthesis still bars them.
- Misses alone. Every hold repair of the tile pads only the ends that miss its margin (the hook
  ``repair_hold_misses`` and the ``missed_only`` argument of the routed repairs, in tools/). The tree
  stage pads to 0 ps, and the margin is added on the global routes.
- Recovery stage (flow/recover.tcl, after flow/route.tcl). On the extracted routes it removes each hold
  buffer whose worst path in every scene keeps hold_margin plus 2 ps without it, gives the others the
  smallest delay cell that keeps the same, and takes hold buffers off paths within 100 ps of missing setup
  at SS, whose nets it then keeps from the last repair. That repair aims 2 ps over the margin, the
  offset that sign-off showed, and the stage lays the fill.
- Clock tree (flow/ring_tile_settings.tcl). The tree is built from BUFx4 and BUFx8 with a BUFx8 root. The
  tree builder takes the root cell for the head of each gated branch too, which had placed 56 BUFx12f
  there.

Results
-------

==============================================  =====================  =====================
figure                                          Release 1.2            tile-recovery-1
==============================================  =====================  =====================
setup slack, SS (sign-off)                      +47.0 ps               +48.3 ps
hold slack, FF (sign-off)                       +9.1 ps                +9.8 ps
setup WNS, SS / hold, FF (flow, final)          +9.1 / +9.4 ps         +14.0 / +12.0 ps
power, saturated window                         10.14 mW               9.52 mW
clock / sequential / combinational              1.55 / 5.07 / 3.52 mW  1.38 / 5.10 / 3.04 mW
hold buffers, cell area                         2,478, 198.7 um2       1,071, 70.0 um2
hold buffer share of cell area                  6.54%                  2.41%
cells (taps and fill out) and cell area         16,285, 3,035.9 um2    14,851, 2,904.2 um2
clock insertion and skew (sign-off)             182.0 ps, 19.6 ps      199.6 ps, 18.1 ps
insertion and skew at SS (flow, final)          211.6 ps, 53.1 ps      227.9 ps, 53.3 ps
chains                                          4 of 1,390 to 1,391    4 of 1,390 to 1,391
static drop, saturated / scan shift             0.330% / 0.068%        0.300% / 0.062%
SLVT cells                                      0                      0
==============================================  =====================  =====================

The drop in shift is the worse rail of scripts/ir_shift.tcl on the final database. The hold share is
that of scripts/cell_shares.tcl, which passes with a limit of 3.0% (``SHARES_HOLD_MAX_PCT=3.0``). The
chains come from ``make build/ring_tile/ring_tile_chains.txt`` (0.07% apart), and the scan shift
simulation of the final netlist passes (``make check-scan-shift-tile CHECK_TILE_STAGE=final``). The
electrical and clocks checks pass in tile_slack_8. The spares stage's database is that of 1.2, so the
spares stand as before (farthest 11.3 um from a control register).

Hold buffers by class, on each final database:

=========================================  ==================  ==================
class                                      Release 1.2         tile-recovery-1
=========================================  ==================  ==================
scan shift within a chain                  802, 58.8 um2       5, 0.3 um2
inside the tile                            2, 0.1 um2          0
engine (eng_*)                             906, 77.4 um2       477, 35.1 um2
ring link (ring_*)                         455, 39.5 um2       335, 19.5 um2
spill port (spill_*, refill_*)             275, 20.0 um2       240, 14.3 um2
engine and ring together                   12, 0.9 um2         2, 0.1 um2
configuration and status                   25, 1.8 um2         9, 0.5 um2
scan ports                                 1, 0.1 um2          3, 0.2 um2
=========================================  ==================  ==================

By stage the hold buffers came to 1,681, 2,074 and 2,478 after the tree, the global routes and the
routed repair in 1.2, and to 581, 859, 904 and 1,071 after the same stages and the recovery stage now.

Power by group, from each run's ``power/instances.tsv``:

=================  ================  ================
group              Release 1.2 (mW)  tile_power_8 (mW)
=================  ================  ================
flops              5.074             5.102
clock buffers      1.490             1.327
clock gates        0.058             0.055
hold buffers       0.660             0.205
rebuffer*          0.749             0.747
port_buffer*       0.491             0.440
other logic        1.619             1.644
=================  ================  ================

Arcs of the SS view at its lowest slews (``build/ring_tile/views/ring_tile_ss.lib``, from ``make
flow-views``). eng_in_tvalid was the block's worst path in 1.2:

===================================  ===========  ===============
arc                                  Release 1.2  tile-recovery-1
===================================  ===========  ===============
setup, eng_in_tvalid                 260.4 ps     209.0 ps
setup, eng_out_tready                206.7 ps     181.3 ps
setup, eng_in_tdata, highest         253.4 ps     246.1 ps
setup, eng_in_tdata, mean            62.0 ps      45.4 ps
clock to eng_in_tready               313.1 ps     357.1 ps
clock to eng_out_tvalid              368.5 ps     385.9 ps
clock to ring_out_slot[0]            278.1 ps     300.4 ps
clock to spill_valid                 286.8 ps     296.5 ps
max_clock_tree_path                  184.8 ps     198.9 ps
===================================  ===========  ===============

The later clock takes from the input arcs and adds to the output arcs. eng_in_tready gains more, because
the QN of ``u_injection_queue.ready_q``, which drives it, now also drives a scan input 13 um away, and
its clock to output delay rose from 94 to 121 ps at SS. The tile still meets its port budgets.

The steps in between, each timed by sign-off where a folder is named:

- Scan order, delay cells and a recovery stage that only removed buffers: 1,360 hold buffers (3.0%).
- Hold repair of the misses alone: 931 (2.1%). The first restitch had moved the cells between a chain's
  last flop and scan_out, which the logic shares, and the workload failed on the final netlist
  (tile_power_4, ``BENCH FAIL``, one bit of a record wrong). Keeping the last flop last mended it:
  9.81 mW (tile_power_5), with clock power up to 1.65 mW from 116 BUFx12f in the tree.
- Tree without BUFx12f below the root: 9.58 mW (tile_power_6), but routed hold repair had put an
  HB1xp67 on the stem that eng_in_tvalid shares with the head decode, and its setup arc rose to 278.1 ps.
  Taking hold pads off paths near the setup limit brought it to 256.2 ps.
- Sign-off then read FF hold at +8.7 ps on eng_in_tdata[135], where the flow's worst was +10.2 ps
  (tile_slack_7). With the last repair aimed 2 ps over the margin and a BUFx8 root, the tile ended with
  1,071 hold buffers against 878.

A session that adds modes after an extraction leaves their scenes without parasitics, and shift read
-21.7 ps of FF hold until the wires were extracted again. The recovery stage extracts after the modes
are in.

What was not run, and what is left
-----------------------------------

- No whole sign-off run was made. Besides the runs above, ``--only equiv,structure,placement,routing,antenna``
  (build/signoff/tile_layout_8) and ``--only drc,lvs,grid,sdc,constrained,exceptions,corners,parasitics``
  (build/signoff/tile_checks_8) passed on the same files, antenna being N/A on this kit. The DRC deck ran
  on 36 of the die's 54 windows. ``signoff lock`` passes. The bench, coverage, mutants, gate-level
  simulation, rtl, crossings, frozen, rebuilt, levels, goals and faults checks and the block were not run.
  The workload of tile_power_8 passes on the final netlist.
- The tile's clock arrives later than in 1.2 (sign-off latency 199.6 against 182.0 ps). The block must
  balance its own registers to that, and check its paths from the tile outputs, eng_in_tready first.
- The tree order gives a few flops a long scan input wire on their QN, as at ready_q. Setup repair does
  not see it at the block's budgets, only at the tile's.
- Sign-off setup keeps 1.3 ps over 1.2's figure, and power 0.11 mW under its target.
- The hold classes come from a script outside the repository.
