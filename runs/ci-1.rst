ci-1: CI in a fresh clone
=========================

``bash .ci/run`` in a fresh clone of main with an empty build folder and no HOME, as CI runs it. The
first attempt failed in two steps:

::

    check: FAIL starting utilization 0.502 is not within 0.03 of 0.58
    fail input_delay/shift: ahb_haddr[0], ... no [[timing.port]] gives input_ns
    3 passed, 2 failed

The floorplan check still counted scan flops at the area of their plain twins, while the floorplan now
sizes the core with scan flops; it now counts the logic's own share of the core (0.592). The early
sign-off of the block found port delays in modes that the locked limits do not name (scan ports in the
functional modes, engine and AHB ports in shift); the sign-off configuration now adds those budgets, and
``scan_out`` keeps 45% of the period at speed instead of 0. The second attempt:

::

    7 passed, 0 failed
    real    7m5.521s

Steps: the function checks at both levels, the tile through placement with its checks and their bad
inputs, the block floorplan check and its bad input, equivalence of the placed tile with its RTL, and the
early sign-off of both placed levels.
