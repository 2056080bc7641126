placements-3: the released flow on three further placements
===========================================================

The release's target asks that three further placements of the block (the 1 nm pin variant of holdbuf-1
and two other placer seeds), taken through global route, each stay under 3.5% hold buffers and within
10 ps between the tiles' flops and the block's own at SS and FF. placements-1 ran them with 1.2's tile
views and an earlier tree stage, and placements-2 tried a settle step on full routes, which was not
kept. Here they run with the released flow and Release 1.3's tile views: the tree stage of
block-recovery-1 and the routed trim of block-trim-1, which acts only after routing.

Each placement ran in a worktree of its own at commit 15ddeec, whose stages up to global route are the
released ones, with the released build's synthesis, revision tree and tile copied into its build
folder::

    make [TOP_PIN_VARIANT=narrow | TOP_PLACE_SEED=N] TOP_TILE_STAGE=final TOOLS_THREADS=2 \
        TOOLS_SYNTH_ENV="SYNTH_THREADS=4 SYNTH_EFFORT=medium" top-global-route

Offsets are the worst tile against the block's mean flop, in ps, from the stages' own ``offset of``
lines. Hold buffers and their share of the own cell area are ``scripts/cell_shares.tcl`` on the global
route database, and setup is the global route stage's worst at SS.

=========  ===============================  ==============  =================  ==============  ========
placement  build folder                     tree stage end  global route end   hold buffers    setup SS
=========  ===============================  ==============  =================  ==============  ========
narrow     /var/cache/monkfish/b13_v_narrow  7.4 / 7.2       6.5 / 9.1          775 (1.04%)     +34.3
seed2      /var/cache/monkfish/b13_v_seed2   7.6 / 7.4       6.5 / 7.6          695 (0.98%)     +23.9
seed3      /var/cache/monkfish/b13_v_seed3   14.5 / 7.9,     not reached
                                            stopped
=========  ===============================  ==============  =================  ==============  ========

narrow and seed2 hold the offset and stay near 1% hold buffers. On seed3 the tree stage stopped on its
own check::

    Error: top_cts.tcl, 349 cts: tile flops off the block's own flops by more than 10.0 ps: u_tile7 -14.5 ps at SS

The aim left u_tile7 at -17.7 ps at SS before the trims, and the trims brought it only to -14.5 ps. The
check did what it must, and the target is missed on this placement. It was missed after three attempts:
the tree stage's trims on global routes (placements-1, where seed3 stopped at +10.7 ps), a settle step
on full routes (placements-2, which passed on every placement but left the released database 10.9 ps
off on a fresh route) and the released flow here. placements-2 found the cause that limits all three:
the global router's result depends on how often it has run in the session, so the trims choose on
routes that the next stage does not see.

Not run: the fresh-route check (``make top-cts-offset``) on these databases, and routing of any of the
three.
