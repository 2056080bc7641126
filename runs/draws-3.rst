draws-3: the block's draw 11 with the checks on held crossing data
===================================================================

Mutant 5 of the block's draw 11 loads the ring read data in every cycle in which the synchronized request
toggle is 1 (``u_ring_registers.read_seen_q`` stuck at 0 in ``read_sync != read_seen_q``). It survived
draws-1 and draws-2, because every count that it returns is the count of a cycle that the interface
allows, and a simulation without delays never takes bits of two counts. The fault is that the read data
changes after the acknowledge has been sent and before the fabric takes it.

The bench now checks the hold of the data on all four handshake crossings (verification note, Data held
across clock crossings). Hold monitors are bound into the receiving modules in make's two bench targets,
and at the ports, in every bench run, a read of
``DELIVERED`` may count no record taken after the acknowledge's deadline, the ``fab_clk`` rising edge two
before the one at which ``ahb_hreadyout`` rises. ``registers`` reads ``DELIVERED`` 6 times in random
traffic and 16 times while every stop sends to the next at full rate. The RTL is unchanged.

We ran the draw on the tree before the change (commit "Add the revision patches") and after it, each alone
at ``-j 4`` with its own output folder::

    signoff run signoff/monkfish_ring.toml --only mutants --seed 11 -j 4 --out <build>/signoff/block_s11_before
    signoff run signoff/monkfish_ring.toml --only mutants --seed 11 -j 4 --out <build>/signoff/block_s11

Scores
------

=========  =============  ================  ======================  ==========
bench      draw "all"     draw "control"    survivors               check time
=========  =============  ================  ======================  ==========
before     29 of 30       20 of 20          5                       328 s
after      30 of 30       20 of 20          none                    380 s
=========  =============  ================  ======================  ==========

::

    before: 96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught
            survivor 5 (all): rtl/top/ring_registers.sv:128: u_ring_registers.read_seen_q stuck at 0 in
            'read_sync != read_seen_q', in the logic of u_ring_registers.read_data
    after:  100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught

The check took 52 s longer. Both runs drew the same 50 mutants. For 36 of the 49 caught in both, the
check named another run as the one that caught it (40 named ``registers`` before, 25 ``reset`` and 8
``bank_collision`` now). The check names one failing run per mutant, and we did not look into the order
in which it tries them.

Mutant 5
--------

The mutation check runs a flat netlist of the mutated design with unnamed nets, so the hold monitors
cannot be bound there, and the port check caught the mutant. ``registers`` failed from the all-ones
start with 9 errors: the 4th read in random traffic, and every read at full rate that set the request
toggle (8 of 16). Its first lines::

    BENCH ERROR t=1886100 ring cycle 2000: DELIVERED 3 during traffic read 100, above the 99 records
      taken by the acknowledge's deadline (1878.600 ns, hreadyout rose at 1883.600 ns)
    BENCH ERROR t=2228600 ring cycle 2363: DELIVERED 1 at full rate read 311, above the 309 records
      taken by the acknowledge's deadline (2221.100 ns, hreadyout rose at 2226.100 ns)
    BENCH ERROR t=2258600 ring cycle 2395: DELIVERED 3 at full rate read 349, above the 346 records
      taken by the acknowledge's deadline (2251.100 ns, hreadyout rose at 2256.100 ns)
    BENCH FAIL (9 errors)

At full rate the mutant's count lies 2 or 3 records above the bound, and the design's 5 or more under
it (``BENCH NOTE 16 DELIVERED reads at full rate, smallest margin to the deadline 5 records`` in the
bench check below). A read that clears the toggle does not show the mutant at the ports, since its last
load comes one cycle before the design's.

We also ran the mutant as a copy of the RTL outside the repository in ``make bench-sim``'s four-state
simulator, with the hold monitors, from seed 1. ``read_data``'s monitor failed in ``registers`` (11
violations), ``reset`` (2) and ``reset_sweep`` (2), the last two of which pass the port check::

    ERROR: tb/crossing_hold.sv:42: read_data changed from 0x6e to 0x6f at 1912.704 ns, between its toggle
      at 1907.046 ns and the load (monkfish_ring_tb.dut.u_registers.u_read_data_hold)

The other three monitors were seen to fail on copies of the RTL with one fault each, also outside the
repository, in ``make bench-sim``'s simulator from seed 1:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - runs, violations
     - first message
   * - configuration payload loaded in every cycle in which ``config_busy`` is 1, instead of with the
       toggle
     - ``registers`` 6, ``reset_sweep`` 45
     - ``config_payload changed from 0x15a40 to 0x15a33``
   * - read address loaded from every NONSEQ read on the bus, wait states included
     - ``registers`` 5
     - ``read_address changed from 0x4 to 0x10``
   * - MBIST status snapshot loaded while the synchronized request is 1
     - ``trst`` 2, ``mbist_traffic`` 2
     - ``status_snapshot changed from 0x0 to 0x3fd``

Bench check
-----------

``signoff run signoff/monkfish_ring.toml --only lock,design,bench,coverage -j 4`` passed 2 of 2 lock
items, 14 of 14 design items, 17 of 17 bench items and 3 of 3 coverage items (lines 99.74%, branches
99.351%), in 110 s for the bench with its build and 114 s for coverage. By Verilator's own wall times
the twelve runs took 26.3 s together, and ``registers`` 0.87 s (18.5 s and 0.73 s in the run before the
last change of the bench's notes), within sign-off's 40 s. The first try had the hold monitors in the
design file's bench and failed the design check::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/crossing_hold.sv:76
            bind ring_registers, tb/crossing_hold.sv:84 bind ring_registers, tb/crossing_hold.sv:92 bind
            register_block, tb/crossing_hold.sv:100 bind tap_controller

The monitors therefore stay out of the design files and are compiled only by ``make bench-verilator``
and ``make bench-sim``.

``make bench TB_JOBS=4`` (Verilator, random start from seed 1) passed 12 of 12 in 31.8 s after a build
of about 6 minutes, and ``make bench-sim TOOLS_THREADS=4`` (four-state, from X) 12 of 12 in 22.5 s, each
run with four ``HOLD`` lines and no violation.

Gate simulation ran on copies of Release 1.1's netlists of both levels, with ``-D build`` naming the
folder of the copies::

    signoff run signoff/monkfish_ring.toml --only gatesim -j 4 -D build=<build>/release11 --out ...
    signoff run signoff/ring_tile.toml --only gatesim -j 4 -D build=<build>/release11 --out ...

=================  =========================  ==================  ==================
level              bench                      items               check time
=================  =========================  ==================  ==================
``monkfish_ring``  before the change          24 of 24            221 s
``monkfish_ring``  with the change            24 of 24            224 s
``ring_tile``      with the change            24 of 24            200 s
=================  =========================  ==================  ==================

The block's gate simulation compiles the flattened netlist first and every RTL file after it, so the RTL
of ``register_block`` and the other receivers is read but never instantiated. In every ``registers``
run on the netlists, from three random starts and all ones, the design stayed 5 records under the
deadline at full rate, as on the RTL.

The tile's design file runs the same bench. ``signoff run signoff/ring_tile.toml --only
lock,design,bench,coverage -j 4`` passed every item (bench 15 of 15 in 100 s, coverage 3 of 3). The
default draws, which CI runs, kept their scores and survivors:

=================  ====================  ====================  ==============  ==========
level              draw "all"            draw "control"        survivor        check time
=================  ====================  ====================  ==============  ==========
``monkfish_ring``  29 of 30              20 of 20 (1 proved)   25              380 s
``ring_tile``      29 of 30              20 of 20 (1 proved)   20              133 s
=================  ====================  ====================  ==============  ==========

What is left open
-----------------

- Neither sign-off nor CI runs the hold monitors. They run only in ``make bench-verilator`` and ``make
  bench-sim``, by hand.
- The port check sees a late load only of ``DELIVERED``, only while that counter moves, and only on a read
  that sets the request toggle. A late load of ``SPILLED``, ``REFILLED`` or ``STOP_STATE``, and a fault
  of the other three crossings, shows only in the hold monitors.
- The faulty copies for the other three monitors were run in the four-state simulator only, from one
  seed, and were not committed.
- Draw 7 of both levels and the tile's draw 11 were not run again.
