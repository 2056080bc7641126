signoff-5: the tile's whole sign-off with spare cells
=====================================================

``make signoff-tile TOP_TILE_STAGE=final SIGNOFF_ARGS=--record SIGNOFF_WHOLE_JOBS=10``, which rebuilt the
tile from placement with the new ``spares`` stage and ran ``signoff run signoff/ring_tile.toml -j 10
--record``. The stage put 352 spare cells in 22 clusters beside the tile's 494 control registers,
42.3 um2 or 1.56% of the cell area after placement, each register within 11.3 um of a spare of every
kind. The RTL, the bench and the constraints are those of draws-2. The run took 9 minutes::

    PASS  slack        45 of 45 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  structure    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 20 (all): rtl/tile/ring_spill_port.sv:121: u_spill_port.fill_full stuck at 0
    N/A   record       63 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ring_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The spares needed no entry in the configuration. Equivalence, the RTL check and the structure check
took the tied gates with open outputs and the flops with a constant input as they are.

================================  ================  ================
figure                            signoff-4 (1.0)   signoff-5 (1.1)
================================  ================  ================
setup slack, every mode (ns)      +0.0478           +0.0470
hold slack, every mode (ns)       +0.0086           +0.0091
power, saturated window (mW)      10.24             10.14
IR drop (limit 0.6%)              0.326%            0.330%
cells placed and routed           15,830            16,285, 352 of them spares
cell area (um2)                   2,999.3           3,035.9
utilization after routing         67.0%             67.9%
die area (um2)                    4,814.5           4,814.5 (goal 4,815)
mutants caught, all / control     96.7%, 100%       96.7%, 100%
================================  ================  ================

The power fell by 0.1 mW with the new placement although the spare flops are clocked. Hold buffers
rose from 2,343 to 2,478 in the flow's count (6.5% of the cell area against 6.2%).
