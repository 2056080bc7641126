signoff-top-2: the block's first whole sign-off run
====================================================

``signoff run signoff/monkfish_ring.toml -j 10 -D build=build`` on the block of top-route-2's flow
rebuilt with the tile of tile-route-2, after the fixes of signoff-top-1. The block met +9.6 ps of setup
at SS and +10.0 ps of hold at FF in the flow's own timing, with hold buffers at 7.5% of its own cells. It ran every check in 24 minutes and
failed three.

::

    PASS  slack        90 of 90 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 174 of the die's 870 windows; --seed draws others
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  crossings    22 of 24 items passed
            fail unlisted/func: 997 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
            u_ring_registers.stop_state_q[9] (ring_clk)
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 4034 ports meet logic with no buffer or pad between: eng0_in_tdata[0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for monkfish_ring: run once with --record

- The ring reset pin reaches the ring registers through the ring reset synchronizer's test_mode bypass,
  as the fabric reset pin reaches the register block. It is listed beside the fabric reset's entry.
- The engine ports met their tiles' pins with no buffer between, since the flow had taken the placer's
  buffers off those nets and the tile rows stood 2 um from the edge, with no rows between. top-route-3
  gives each engine port a buffer in a new edge band.
- record needs a run with --record, which waits for a run that passes.

Four mutants survived, two of them in the tile's logic; the bench got checks for three of them after
this run (the verification note). Setup slack was +12.6 ps and hold +10.5 ps. The block's power on the
workload was 144.4 mW, with each tile counted at its own run's 10.09 mW.
