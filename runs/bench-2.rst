bench-2: the bench on the current interface
===========================================

After the power-on reset, the reset-gated ports and the refill rate of bench-1, the bench ran through
the sign-off command (Verilator, all-zero start) and through ``make bench-sim`` (the four-state
simulator).

::

    OPEN  bench        16 of 17 items passed, 35 s
    fail run/test=starve_ring: record 18040 from 0 to 4 took 285 cycles, bound 216
    sim: 23447 ms for all runs
    11 passed, 1 failed

Both simulators agree: every run passes but starve_ring, and no control output is unknown after reset in
four states. In starve_ring a lone record from stop 0 to stop 4 at ``AGE_LIMIT`` 8 waited 269 cycles
while eligible. The interface's bound for it is 1,544 cycles. The bench also holds it to 216 cycles, a
per-record figure that comes from an argument in the protocol models note and is not in the interface.
Whether that argument or the reserve and hold-off logic is wrong is open, so the run stays failing and is
listed in ``tb/pending``.

=============  ======================  =======================
run            bench-1                 bench-2
=============  ======================  =======================
workload       pass, 100%              pass, 100%
bank_collision fail (refill rate)      pass, 3.02 / 3.00 cycles a record
reset          fail (hreadyout)        pass
starve_ring    pass (old bound)        fail (per-record bound)
all others     pass                    pass
=============  ======================  =======================
