ci-2: CI on the signed-off tree
================================

``HOME= bash .ci/run`` in a fresh clone of main at the commit that records signoff-top-4, with an empty
build folder. All nine steps passed in 9 minutes 41 seconds, the mutation checks of both levels beside
the layout steps.

::

    ci: signoff-function passed
    ci: flow-ci passed
    ci: top-check passed
    ci: top-check-bad passed
    ci: eqcheck-tile passed
    ci: signoff-early-tile passed
    ci: signoff-early-top passed
    ci: signoff-mutants-tile passed
    ci: signoff-mutants-top passed
    9 passed, 0 failed

The early run of the block now reads the placed tile's view at each of SS, TT and FF, each written in a
session of its own. The floorplan check holds the block's new edge bands and pin regions. The first
attempt ran with every environment variable cleared, which also cleared the kit's location, and was
stopped; CI clears HOME alone.
