grade-build-1: closing both levels at 833 ps
============================================

After grade-read-1 both levels were built to the end at 833 ps several times, in build folders of
their own, each run starting from the stage that changed. Each row below names what failed and the fix
that the next run carried. The figures are the flow's own routed timing (one mode and corner a session
on the extracted wires, ``func``), not sign-off's.

Tile
----

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - what limited it
     - fix in the next run
   * - 1, RVT and LVT, no threshold stage
     - -2.7 ps
     - -25.4 ps
     - the recovery stage took out 67 hold pads that sat on single-load nets of the engine inputs
       (setup within 100 ps) and shielded their nets, so the repair could not pad them again
     - a pad that drives one pin stays; SLVT delay cells barred (100 of them had come in through the
       freed delay cells); SLVT fill cells added
   * - 2, threshold stage after routing
     - +3.0 ps
     - -10.1 ps
     - ``eng_in_tdata[252]`` into ``head_dest_onehot``: its stem also feeds a load with 14 ps of setup,
       and the stem's net was shielded
     - SLVT ahead of each hold repair (tree, global route, recovery), with a hold floor of 0; a
       second repair without the shields
   * - 3
     - +1.6 ps
     - +0.2 ps
     - the ring outputs: 160 ps of setup room from clock to pin, 20 ps of minimum delay, link-out
       flops on a short branch
     - ring budgets 590 and 613 ps (A 190 ps, B 213 ps); spares placed at the register whose farthest
       neighbour is nearest (a register had been 14.1 um from a tie cell)
   * - 4
     - +6.0 ps
     - +6.9 ps
     - the ring outputs' hold at FF (the single-corner session takes another reference register, 1.2
       ps apart)
     - the ring links' hold split moved to 10 ps at the driving tile
   * - 5
     - -0.0 ps
     - +11.7 ps
     - ``ring_rst_early`` through three SLVT gates into a dont_touch port buffer on ``eng_out_tvalid``
     - port buffers may change threshold
   * - 6
     - +10.0 ps
     - +12.1 ps
     - met against the tile's own budgets
     - engine inputs' budget 430 ps, after block run 2 missed on ``eng_in_tvalid`` (below)
   * - 7 (released)
     - +11.6 ps
     - +12.1 ps
     - met, with 36 SLVT cells (0.2%), 2.6% hold buffers, 234.1 ps of insertion and 68.4 ps of skew
       at SS
     - a register 15.1 um from its spares on this placement gets a cluster of its own (22 clusters,
       352 cells)

Block
-----

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - what limited it
   * - 1, tile run 2's views
     - stopped at the tree
     - 
     - u_tile5 +13.9 ps at SS after three aims that left it 1.3 ps off on incremental routes: a fresh
       global route put it there. The stage now aims again from fresh routes, twice at most.
   * - 2, tile run 5's views
     - -7.1 ps
     - +13.2 ps
     - ``eng3_in_tvalid`` into ``u_tile3``: the block times the engine inputs from a register behind a
       gated branch of about 390 ps at SS, which shares 73 ps with the tile's clock pin, so the
       derates cost about 20 ps that the tile's budget of 410 ps left out. The only cell on the path
       is a dont_touch port buffer.
   * - 3, tile run 7's views
     - stopped at the tree
     - 
     - tiles off by up to 13.1 ps at FF and -12.3 ps at SS after three aims (below)
   * - 4, as 3 with the tree stage reporting the offsets
     - +27.7 ps
     - +13.3 ps
     - the recovery stage stopped at u_tile0 +11.5 ps and u_tile1 +11.0 ps at FF on the extracted
       wires
   * - 5 (released), as 4 with both stages stopping beyond 15 ps
     - +27.7 ps
     - +13.3 ps
     - met at 833 ps; 8 SLVT cells (0.0%), own hold buffers 1.3%, skew at the flops 58.2 ps at SS

Tile clock offsets
------------------

Off the tree, before any aim, every tile's flops lay 16 to 24 ps further after the block's own flops at
FF than at SS (u_tile7: -6.6 ps at SS, +15.3 ps at FF). A delay buffer moves a tile later at SS by 1.7 to
2.8 times what it moves it at FF, so a split of over 20 ps leaves no setting within 10 ps at both
corners unless the pin also starts from an earlier net. Three attempts:

1. The released aim (3 ps, twelve nets within 80 um, leads of 10 to 70 ps) with two further aims from
   fresh global routes: u_tile7 -11.9 ps at SS and +11.5 ps at FF, u_tile0 +13.2 ps at FF.
2. Twenty nets within 120 um and leads up to 90 ps: the same choices and the same offsets.
3. The recovery stage's trims on the extracted wires, with the tree stage reporting: every tile within
   10 ps but u_tile0 (+11.5 ps at FF) and u_tile1 (+11.0 ps at FF).

A fourth build with an aim of 1 ps was stopped once its tree stage showed u_tile7 at -19.4 ps at SS.
The released flow keeps the 10 ps aim window and reports against it, and stops beyond 15 ps. The
released layout's offsets on the extracted wires are -3.6 to +6.6 ps at SS and +3.8 to +11.5 ps at FF.

Not done
--------

- Why the split grew from about 5 ps (1.3's tile) to 16 to 24 ps was not traced. The new tile's view
  has 7.5 ps less mean insertion at SS and 4 ps less at FF, which explains about 3.5 ps of it.
- The ring links' hold split at 10 ps was checked by sign-off at both levels, not by a separate study
  of the end turns at FF.
