placements-1: three further placements of the block through global route
=========================================================================

The tree stage's aim (block-recovery-1) must hold on placements other than the released one, since
holdbuf-1 found the trunk turning with small changes of the placement. We placed the block three more
times with the final flow of ``wip13-block`` (commit ``ef10b72``, whose layout files are those of the final build) and took each through global route:

- ``narrow``: the 60 frozen M6 pins of odd width drawn 1 nm narrower at their inner end, as the first
  frozen-pin layout of holdbuf-1 had them (``TOP_PIN_VARIANT=narrow``),
- ``seed2`` and ``seed3``: the placer's seed 2 and 3 in place of 1 (``TOP_PLACE_SEED``).

Each ran in a worktree of its own, whose ``build`` links to the folder in the table, with the
released build's synthesis, tree copy and tile copied in::

    make TOP_PLACE_SEED=2 TOP_TILE_STAGE=final TOOLS_THREADS=2 \
        TOOLS_SYNTH_ENV="SYNTH_THREADS=4 SYNTH_EFFORT=medium" top-global-route

The synthesis settings are given so that the stamps of synthesis, which name the thread count, stay
those of the released build and neither level is synthesized again. The variables are stamped into
the inputs of the floorplan, grid, placement and spares stages.

Results
-------

Offsets are the largest of the eight tiles' offsets against the block's mean flop, on global routes,
in ps, SS / FF. Hold buffers are those of the global route stage's database, with their share of the
own cell area by ``scripts/cell_shares.tcl``. Setup is the global route stage's worst at SS, in ps.

=========  ========================================  =============  ===================  ================  =============  ===========
placement  build folder                              tree as built  tree stage end       global route end  hold buffers   setup at SS
=========  ========================================  =============  ===================  ================  =============  ===========
released   ``/var/cache/monkfish/b13_block``         27.9 / 8.8     7.4 / 7.6            5.7 / 6.3         1,063 (1.43%)  +28.5
narrow     ``/var/cache/monkfish/b13_place_narrow``  28.1 / 12.5    2.3 / 6.0            3.2 / 5.4         690 (0.96%)    +30.3
seed2      ``/var/cache/monkfish/b13_place_seed2``   32.8 / 17.2    9.4 / 7.7            10.1 / 8.2        538 (0.74%)    +32.7
seed3      ``/var/cache/monkfish/b13_place_seed3``   37.5 / 27.6    10.7 / 7.2, stopped  not reached
=========  ========================================  =============  ===================  ================  =============  ===========

The tree as built put a tile 27.9 to 37.5 ps off at SS on every placement, so each needs the aim. Where
the stages reached global route, the hold buffers stay far under 3.5%.

- narrow passes: every tile within 5.4 ps, 0.96% hold buffers.
- seed2 misses by 0.1 ps. The tree stage ended with every tile within 9.4 ps, and the global route
  stage's full routes put ``u_tile1`` at +10.1 ps at SS. The global route stage reports the offsets but
  does not stop on them.
- seed3 fails. The stage stopped on its own check, ``u_tile5 +10.7 ps at SS``, after the trim had left
  that tile 2.5 ps off the aim on incremental global routes. Legalization and the full global route
  after the trim moved it by 5 ps. The check worked as meant, and the layout needs a further trim after
  the full route, or a tighter aim window, which were not tried.

Notes
-----

- The placements stop at global route, so they carry no routed hold repair. The released layout added
  780 hold buffers after global route (1,063 to 1,843).
- seed2 was also run with a 0 ps aim (its logs in ``aim0_logs`` of its folder): 6.5 / 3.2 ps on global
  routes and 871 hold buffers (1.19%). The released layout at that aim ended with 2,685 hold buffers
  (block-recovery-1), so the aim stays at 3 ps.
- An earlier run of seed2 without the trim after repair gave the same figures.
