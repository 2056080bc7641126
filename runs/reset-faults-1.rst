reset-faults-1: three RTL faults, their tests and the mends
===========================================================

Three faults were reported against the RTL of 3182638, which both blocks share: an MBIST start withdrew
the record on offer at ``eng<e>_out``, three state machines used a link reset that asserts without a
clock as a synchronous input, and the tile's link assertion fired after a one-cycle ``ring_rst``. Each
got a test in the project's own benches, written from the interface and the fault reports by an engineer
who did not write the mends, and each test was run on 3182638's RTL (a worktree) and on the mended tree.

Mends (0381443, and 37d2947 for the egress follow-up below)
------------------------------------------------------------

- The tile has a new input ``eng_rst_early``, the ring reset's early stage without the MBIST hold, which
  alone clears the egress output register's valid. A session resets the rest of the tile and keeps the
  record on offer counted, so it stays offered until the engine takes it and counts in ``DELIVERED``.
  The top drives it from a second pair of distribution stages that the pin sets.
- ``register_block``, ``ring_registers`` and ``mbist_sequencer`` take their link reset through a
  two-flop synchronizer of the receiving clock without asynchronous clear (``u_link_reset_sync``) and
  use only that copy. The MBIST start follower has one stage more, so a TRST that clears the TAP's
  toggle reaches the start logic first, and the fabric read's wait state gives the reset priority over a
  cleared acknowledge, which the ring side sends at least two ring cycles after the reset asserts. The
  TAP's link reset only clears its crossing registers together, and was left as it was.
- ``passing_record_leaves_in_two_cycles`` requires the reset low at the edge in between.

Tests, before and after
-----------------------

The block bench ran in Verilator and in the simulator, the tile bench in both, and the netlist bench in
the simulator on each tree's synthesized block (about 25 s of synthesis each).

.. list-table::
   :header-rows: 1

   * - test
     - 3182638
     - mended tree
   * - tile bench ``link``
     - fails: ``record at link-in did not reach link-out two cycles later`` (ring_link.sv, line 172)
     - passes
   * - tile bench ``session`` (seeds 1 and 2)
     - fails: ``eng_out_tvalid`` falls in the session
     - passes after 37d2947 (see below)
   * - block bench ``mbist_offer`` (also the end of ``mbist_traffic``)
     - fails: ``engine 1: eng_out_tvalid or tdata changed before the transfer in a memory test
       session``; records lost and ``DELIVERED`` not counted
     - passes, in both simulators and on the derivative
   * - ``make reset-split-read`` (``ring_rst_n`` at each ``fab_clk`` edge of a ring read)
     - 10 of 18 fail, at the edges of the address phase and the first wait states (``HREADYOUT 0 HRESP
       x``)
     - 18 of 18 pass
   * - ``make reset-split-mbist`` (``trst_n`` at each ``ring_clk`` edge of a start)
     - 8 of 72 fail, all at the edge where the ring took the start (``busy_q``, ``state_q[0]`` and
       ``pass_q`` take X)
     - 72 of 72 pass
   * - ``make reset-split-config`` (``fab_rst_n`` after a ``COUNT_CLEAR``)
     - 48 of 48 fail (the counters read X after the fabric reset)
     - 48 of 48 pass

With ``SPLIT_SETTLE=all``, which settles every flop that took X at random, 3182638 showed the faults'
own outcomes: a read that ended OKAY with 0x00000005, the previous read's data; a one-cycle ERROR; busy
without a session; and counters cleared to 0 by a fabric reset. The mended tree passed all 138 runs in
that mode. On the mended tree the start is taken four ring edges after the Update-DR edge, against three
before: a TRST at the first edge cancels it, at the second it goes either way as the synchronizer settles,
and from the third on the session runs whole. A TRST with no start in flight started no session.

The egress follow-up
--------------------

The tile bench's ``traffic`` (three seeds) and ``session`` (two seeds) runs then failed on the mended
tree: a reset edge still moved the egress FIFO's head into the output register, so after a one-cycle tile
reset a record from before it reached the engine (``engine took serial 93, which entered link-in before
the reset``), and in a session a queued record that had not been on offer was offered. In the block the
ring reset lasts at least 32 cycles, so only the session case could occur there, and the block bench did
not see it within its 72-cycle grace after a start. 37d2947 moves the head only outside reset. The six
tile runs pass after it (Verilator, 0.1 s each), and the block bench passes 12 of 12 runs and the
derivative's 20 of 20 at 943 ps (Verilator, seed 1).

The bench's own race
--------------------

The 1.2 GHz tile's sign-off had failed ``starve_ring`` at 833 ps (wide-so-2). The cause was the bench:
``pulse_ring_reset`` waited a random 0 to 900 ps in absolute time, which at 833 ps can drop the pin on a
``ring_clk`` rising edge, where the bench's monitor races it. It now draws the phase against
``ring_clk`` and never on the edge, and ``pulse_fab_reset`` draws against ``fab_clk`` in the same way.
``starve_ring`` then passed at 833 ps in Verilator and the simulator, and the whole bench at both
periods on both blocks.

Not covered
-----------

- The netlist bench models only the asserting edge, a first stage that settles within one cycle and one
  phase of the other clock per run, on the synthesized netlist without delays, and it reads flops by
  instance name. No run put another clock's edge inside the X window.
- Toggles that change at a ``fab_clk`` edge are not made unknown, and gate-level X pessimism may hide or
  add a case.
- 3182638 also fails ``config_even``, meant as a control for the reload, on the read follower
  (``read_seen_q`` and ``read_data`` take X) rather than on the counters.
