block-hold-1: the standard block's hold goal, and the ports' reference register
================================================================================

Release-7 left the standard block's hold at FF at +11.8 ps against the goal of +12.1 ps (1.2's figure),
while the block's ECO stage, which pads every end under 13 ps, read +13.3 ps at FF. This record traces
the difference and gives the fix (f63f9f0). The runs used release-7's clone, whose build was
byte-equal to the development build, with only the ECO stage and the stages after it made again.

Cause
-----

Sign-off's worst hold path was ``scan_in[4]`` into the SI pin of
``u_bank1.g_stop[1].g_entry[0].entry_q[14]``, the same in all four modes at FF. A scan input counts from
the port reference register that the constraints' helper ``at_mean_arrival`` picks, and the two
timers pick it differently:

- In the router, the helper takes each register's mean of the early and late arrival of the rising
  edge, and, with several corners loaded, the register nearest the mean at every corner. The ECO stage
  counted the ports from ``u_bank0.refill_data[178]``.
- In sign-off's timer, which times one corner a run, the helper takes for each register the midpoint
  between its earliest and latest arrival of either clock edge, and the register nearest their mean at
  that corner. At FF it chose ``u_bank1.g_stop[1].g_entry[0].entry_q[201]``, whose early arrival was
  205.2 ps.
- A session of the router with FF alone (the routed timing report's setting) chose
  ``u_ring_registers.count_q[497]``, at 207.4 ps: 2.2 ps later than sign-off's choice. That session read
  ``scan_in[31]`` at +15.1 ps where sign-off read +12.2 ps.

A first try measured the flow's reference against the rising edge's mean arrival at each corner and
added the offset to the margin. The offsets read +0.2 ps for ring_clk at FF, +0.1 and +0.5 ps for
fab_clk and tck, so the margin rose only to 13.5 ps, and 13 ends were padded. A sign-off run of the
timing checks alone (``--only timing``) on that build then read +12.2 ps on ``scan_in[31]``: the
measure misses the difference, since the router's helper has no view of the falling edge's arrivals.

Fix
---

The ECO stage pads every end under ``eco_hold_margin``, 16 ps: the goal of 12.1 ps, the 2.9 ps by which
sign-off read a scan input below a session of the router at FF, and 1 ps to spare. It padded 32 ends
with 32 buffers. The flow's routed hold at FF went from +13.3 to +16.1 ps, with 1,050 hold buffers (83.0
um2, 1.4% of the block's own cell area) against 1,027.

Result
------

The full standard block run with ``--record`` on this build (f63f9f0): ``SIGNOFF PASS monkfish_ring: 30
passed; not applicable: frozen, antenna, faults, record``, with goals 5 of 5.

- Hold at FF is +15.4 ps (0.015366 ns).
- Setup at SS is +128.1 ps.
- Power is 143.76 mW with the standard tile run named (goal 149.25 mW).
- Cell area is 6,095.3 um2.

Its rows of ``runs/signoff.csv`` are committed in b18bc04. The block's ECO trial on the new database
(``make signoff-eco-block``) passed all six ECO checks at 833 ps: frozen, equiv, lvs, slack, routing and
drc, with setup +35.4 ps and hold +15.4 ps.

The tile is unchanged. Its hold goal is met at +10.9 ps, and its ECO stage keeps its own margin.
