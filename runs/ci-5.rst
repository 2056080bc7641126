ci-5: CI on the Release 1.1 commit
==================================

``HOME= nice -n 19 bash .ci/run`` in a fresh clone of the release commit 0c97c57, beside the release run
(release-3) and the block's ECO sign-off: 10 passed, 0 failed, in 2,097 s (35 minutes; ci-4 took 627 s
on its own priority), exit 0::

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
    10 passed, 0 failed
