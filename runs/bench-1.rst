bench-1: first runs of the testbench on the RTL
===============================================

``signoff run signoff/monkfish_ring.toml --only bench`` builds the bench in Verilator and runs its twelve
runs. The first complete RTL passed ten of them.

::

    FAIL  bench        15 of 17 items passed, 41 s
    fail run/test=reset: hreadyout 0 in fab_clk cycle 1 of the fabric reset
    fail run/test=cases: no case files given (+cases=FILE,FILE)
    bench_throughput_pct=100 bench_mbist_cycles=4841

The bench expected a high ``ahb_hreadyout`` during the fabric reset, as AHB-Lite slaves usually drive it.
The requirements say that no port accepts a transfer while the logic behind it is in reset, so the
interface now states that the slave holds ``ahb_hreadyout`` low in reset and for the two cycles of its
reset synchronizer, and the bench follows it. The cases run lacked its list of files, which the design
description now gives.

Once the RTL's own assertions were in, every run failed at time 0:

::

    %Error: ring_spill_port.sv:197: Assertion failed in monkfish_ring_tb.dut.u_tile0.u_spill_port:
    fill or credit flags out of step with the counts

The bench started with the reset pins high, and the ring reset reached the tiles only through three
clocked distribution stages with no reset of their own, so the tiles ran for a cycle or more from their
power-up state, with ready outputs that could be 1 while the reset pin was low. Two fixes followed:

- The distribution stages now belong to the reset synchronizer: they assert with it without a clock and
  release one cycle apart, and the tile gates ``eng_in_tready`` and ``eng_out_tvalid`` with
  ``ring_rst_early``.
- The bench drives a power-on reset before the first clock edge.

The refill rate in the run bank_collision read 3.02 cycles a record against 2.5 derived in an early plan.
A refill counts as in flight until it enters the egress buffer, as the pipeline model requires, which
gives 2 records in 6 cycles. The interface now states that rate.
