ci-3: CI with flat timing of the placed levels
===============================================

``HOME= bash .ci/run`` in a fresh clone of main at the commit that names the placed flat timing target in
the tools note, with an empty build folder. All ten steps passed in 8 minutes 19 seconds, among them
``check-flat-timing-placed``, which times the levels that CI places as one design.

::

    ci: signoff-function passed
    ci: flow-ci passed
    ci: top-check passed
    ci: top-check-bad passed
    ci: check-flat-timing-placed passed
    ci: eqcheck-tile passed
    ci: signoff-early-tile passed
    ci: signoff-early-top passed
    ci: signoff-mutants-tile passed
    ci: signoff-mutants-top passed
    10 passed, 0 failed

Run again in a fresh clone at the commit "Record the release run and CI with the placed flat timing",
after the scan shift check's bad input was mended, CI passed the same ten steps in 7 minutes 37 seconds.
