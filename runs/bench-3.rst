bench-3: the bench against the mutants
======================================

Once all twelve runs passed (bench-2 and the starvation fix after it), the mutation check ran for the
first time:

::

    FAIL  mutants      1 of 2 items passed, 618 s
    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    (tile) fail all: 80 % (at least 85), 24 of 30 caught

The survivors showed what the bench could not see: payload bits that the bench never set, queue entries
that never filled, ageing at limits other than the default, the class of a stop, the fill limit and
back-to-back AHB reads. The bench gained random payloads in every bit, the exact one-hop latency, exact
ageing at AGE_LIMIT from 0 to 255 with every stop at class 2, class 3 and the fill limit read through
``STOP_STATE`` at stalled stops, a destination held at class 2, and back-to-back ring-domain reads mixed
with ERROR accesses. Every new check was seen to fail on a mutant or a broken copy of the bench.

::

    block: all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught (1 proved equivalent)
    tile:  all 96.667 % (at least 85), 29 of 30 caught; control 95 %, 19 of 20 caught (1 proved equivalent)
    ci: signoff-mutants-top passed / ci: signoff-mutants-tile passed

=========  =============  ==========
level      before         after
=========  =============  ==========
block      21 of 30       27 of 30
tile       24 of 30       29 of 30
=========  =============  ==========

Survivors left, and why the ports do not reach them: the first failing address of MBIST (a good memory
never fails), the ring copy of ``CLASS2_FILL`` loaded a few cycles early, the reset value of an empty
slot's destination field, a stop taking a reserved slot without an aged record (seen only as a shorter
wait), the fill-full flag (stalled stops peaked at a fill of 126), and the almost-full flag (the credit
rate keeps spills at 2 in 4 cycles either way). Each run of the bench takes 17.9 s in all.
