throughput-1: saturated throughput at every legal SLOT_DEPTH
============================================================

The throughput check of ``make signoff`` ran the bench's ``workload`` run at ``SLOT_DEPTH`` 4 and 7
only, so depths 5 and 6 had not run on the frozen RTL (R10 of the design review). Its list of depths now
holds every legal depth, 4 to 7. ``make check-throughput`` ran all four on the RTL of the release commit,
each on a copy of the RTL with the tile's default depth changed, in the four-state simulator from seed 1.
The four runs took 8.9 s together.

::

    throughput: SLOT_DEPTH 4, throughput_pct 100.00, BENCH PASS, exit 0
    throughput: SLOT_DEPTH 5, throughput_pct 100.00, BENCH PASS, exit 0
    throughput: SLOT_DEPTH 6, throughput_pct 100.00, BENCH PASS, exit 0
    throughput: SLOT_DEPTH 7, throughput_pct 100.00, BENCH PASS, exit 0

==========  ==============  ===============  ========  ======  =================
SLOT_DEPTH  throughput_pct  short_stall_pct  wait_max  cycles  records delivered
==========  ==============  ===============  ========  ======  =================
4           100.00          100.00           95        6,017   47,715
5           100.00          100.00           95        6,018   47,723
6           100.00          100.00           95        6,019   47,731
7           100.00          100.00           95        6,020   47,739
==========  ==============  ===============  ========  ======  =================

The limit is 99% at every depth. Depth 7 gives the figures of the sign-off bench (``throughput_pct``
100, ``cycles`` 6,020, ``wait_max`` 95). Before it simulates a copy, the check reads the copy's
``SLOT_DEPTH`` back and stops if it is not the depth asked for.

``make check-throughput-bad`` still refuses the copy whose injection queue drops ``tready`` for a cycle
after every transfer::

    throughput: SLOT_DEPTH 7, throughput_pct 50.00, BENCH FAIL (2 errors), exit 0
    checks: throughput 50.00% at depth 7 is below 99%

The simulator exited with 0 on that failing run. The check also judges the figure and the bench's
last line, so the failure is still seen.

Not run
-------

- Only ``workload`` runs at depths 4 to 6. The bench's other runs, and its waiting bound, which stays
  that of depth 7, have not been run there.
- The block was neither synthesized nor laid out at depths 5 and 6. tile-synth-1 synthesized depths 4,
  6 and 7.
- The four depths ran on their own, not inside a whole ``make signoff``, which now runs all four.
