ci-6: CI on the Release 1.2 commit
==================================

``HOME= nice -n 19 bash .ci/run`` in a fresh clone of the release commit ad1bd20, beside the release
run (release-4): 11 passed, 0 failed, in 590 s, exit 0. The new step is ``bench-sim``, the bench in
the simulator with the monitors of held crossing data::

    ci: bench-sim passed
    ci: check-flat-timing-placed passed
    ci: eqcheck-tile passed
    ci: flow-ci passed
    ci: signoff-early-tile passed
    ci: signoff-early-top passed
    ci: signoff-function passed
    ci: signoff-mutants-tile passed
    ci: signoff-mutants-top passed
    ci: top-check passed
    ci: top-check-bad passed
    11 passed, 0 failed
