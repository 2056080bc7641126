draws-2: mutant draws 7 and 11 on the current bench, and the two survivors without a test
=========================================================================================

We ran the mutation check with seeds 7 and 11 at both levels again, on the bench that has the
``reserved_run`` phase of ``starve_ring``. Before this, only the block's seed 7 draw had run with it
(draws-1). Each draw ran alone at ``-j 4`` with its own output folder::

    signoff run signoff/ring_tile.toml --only mutants --seed 7 -j 4 --out /var/cache/monkfish/wt_verif/out/tile_s7
    signoff run signoff/ring_tile.toml --only mutants --seed 11 -j 4 --out /var/cache/monkfish/wt_verif/out/tile_s11
    signoff run signoff/monkfish_ring.toml --only mutants --seed 7 -j 4 --out /var/cache/monkfish/wt_verif/out/block_s7
    signoff run signoff/monkfish_ring.toml --only mutants --seed 11 -j 4 --out /var/cache/monkfish/wt_verif/out/block_s11

Every draw passed its bars. The scores did not move, and each draw holds the same mutants as in
draws-1, with the same survivors.

Scores
------

Each cell gives the mutants caught of those drawn, and in brackets those that the check proved equivalent
and replaced. "Before" is the last run of the draw in draws-1.

=====  ====  ===========  ===============  ===========  ===============  ==========
level  seed  all, before  control, before  all, now     control, now     check time
=====  ====  ===========  ===============  ===========  ===============  ==========
tile   7     30 of 30     20 of 20 (1)     30 of 30     20 of 20 (1)     100 s
tile   11    29 of 30     19 of 20         29 of 30     19 of 20         142 s
block  7     28 of 30     19 of 20 (1)     28 of 30     19 of 20 (1)     441 s
block  11    29 of 30     20 of 20         29 of 30     20 of 20         366 s
=====  ====  ===========  ===============  ===========  ===============  ==========

::

    tile s7:   100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught
    tile s11:  96.667 % (at least 85), 29 of 30 caught; 95 % (at least 70), 19 of 20 caught
    block s7:  93.333 % (at least 85), 28 of 30 caught; 95 % (at least 70), 19 of 20 caught
    block s11: 96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught

Six mutants were caught by another run than before (tile 7: 2, 15, 93 and 108; block 11: 13 and 17).

Survivors
---------

=====  ====  ====================================================  ==================================
draw   no.   mutation                                              fate
=====  ====  ====================================================  ==================================
t 11   6     clock of one gate of injection entry 0 inverted       equivalent, argued (draws-1)
t 11   103   ``fill_full`` stuck at 0                              equivalent, argued (draws-1)
b 7    6     ``fill_almost_full`` decoded at 126 in stop 6         equivalent, argued (draws-1)
b 7    16    reset value of MBIST's status request synchronizer    equivalent at the interface's
                                                                   clocks, argued and probed
b 7    92    ``fill_full`` stuck at 0 in stop 4                    equivalent, argued (draws-1)
b 11   5     ring read data loaded while the request toggle is 1   moves a cycle that the interface
                                                                   leaves free, argued and probed;
                                                                   no test
=====  ====  ====================================================  ==================================

The arguments are in the verification note, under the mutation check. Both new ones name the clause of
the interface that they rest on, so no check was added to the bench and the RTL and bench are as in
draws-1.

Block mutant 16 of seed 7
-------------------------

The mutant resets the ring half of the MBIST status request synchronizer to 1. After every release of
the shared reset of the crossing (``trst_n`` and ``ring_rst_n``), the ring's acknowledge toggle rises
for one ``ring_clk`` cycle. The TAP's acknowledge synchronizer is still held in reset then, and it
leaves reset only at the second ``tck`` edge after the release, at least 20 ns later.

We ran ``trst``, ``reset``, ``reset_sweep``, ``registers`` and ``mbist_traffic`` in the four-state
simulator, from seed 1, on two copies of the RTL outside the repository: the design and the design with
the mutant, each with monitors on both halves of the crossing. Every run passed on both.

=================  ============================  ===================================
run                extra acknowledge pulses      TAP acknowledge and copy loads
=================  ============================  ===================================
``trst``           7                             the same as the design's
``reset``          4                             the same
``reset_sweep``    106                           the same
``registers``      2                             the same
``mbist_traffic``  3                             the same
=================  ============================  ===================================

To see that the monitors can tell the two apart, the ``reset`` run was repeated with ``tck`` at 1.1 ns
in a copy of the bench. The TAP then sampled the pulse and took extra status copies::

    PROBE status_copy 58000 0000000000000000000
    PROBE ack_sync 58000 1 reset_n 1

Those copies were all zeros, the sequencer's state in that run, and ``reset`` passed on both copies. At
the interface's 20 ns the pulse is never seen.

Block mutant 5 of seed 11
-------------------------

The mutant loads the ring read data in every cycle in which the synchronized request toggle is 1,
instead of once when the request arrives. The same runs on a copy with this mutant passed, and of 437
ring reads, 7 returned another value than the design's: 2 in ``reset``, 2 in ``reset_sweep`` and 3 in
``registers``. One of them was a read of ``STOP_STATE`` of a stop that gave 0x10104 (starving, class 1,
fill 4) where the design gave 0x104. Each is the value of a ring cycle after the address phase and
before the response, which the interface allows (the verification note gives the reason). The probe
did not time the values against those edges. The monitor also counted the ring cycles in which the
read data changed after its acknowledge had been sent:

=================  ==========  ======
run                the design  mutant
=================  ==========  ======
``reset``          0           300
``reset_sweep``    0           1,082
``registers``      0           204
=================  ==========  ======

In silicon the fabric can sample such a change half-way and take bits of two counts. A simulation
without delays shows only whole values, so no run of the bench can fail on it.

Bench check
-----------

``signoff run signoff/monkfish_ring.toml --only design,bench -j 4 --out
/var/cache/monkfish/wt_verif/out/block_bench`` passed, 14 of 14 design items and 17 of 17 bench items
(55 s for the bench with its build), with the figures of draws-1 (``throughput_pct`` 100,
``mbist_session_cycles`` 2,624, ``mbist_cycles`` 4,841, ``full_queue_fill`` 126, ``wait_max`` 95).

``make bench`` passed all twelve runs from five start states, and ``make bench-sim`` from X:

=================================================  ============  ===================
command                                            start         runs (wall, s)
=================================================  ============  ===================
``make bench TB_SEED=1``                           random, 1     12 of 12 (29.4)
``make bench TB_SEED=2``                           random, 2     12 of 12 (28.9)
``make bench TB_SEED=3``                           random, 3     12 of 12 (29.3)
``make bench TB_START=+verilator+rand+reset+1``    all ones      12 of 12 (30.0)
``make bench TB_START=``                           zeros         12 of 12 (29.6)
``make bench-sim TOOLS_THREADS=4``                 X             12 of 12 (23.9)
=================================================  ============  ===================

The bench's Verilator build took about 6.5 minutes at three jobs.

What is left open
-----------------

- Block 16 is equivalent only while the ``tck`` period is more than about two ``ring_clk`` cycles
  and ``ring_clk`` runs through the release of a reset. The interface's periods give the first, and
  nothing checks the second.
- Block 5 of seed 11 has no test. It stands for any fault that lets crossing data change while the
  other clock samples it, which the bench cannot see.
- ``reserved_run`` still tries only entry 1 of each stop's slot buffer (draws-1).
- The probes ran in the four-state simulator from seed 1 only, and were not committed.
