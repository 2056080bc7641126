ci-7: CI with the derivative's steps
====================================

``HOME= bash .ci/run`` in a fresh clone of 7e44cfc with an empty build folder, 11 min 56 s. The new
steps are ``bench-sim-wide`` (the derivative's 20 runs in the simulator), ``signoff-mutants-wide`` and
``top-check-wide`` (the derivative's floorplan check), and ``signoff-function`` now runs the
derivative's lock, design, bench and coverage as well::

    ci: bench-sim passed
    ci: bench-sim-wide passed
    ci: check-flat-timing-placed passed
    ci: eqcheck-tile passed
    ci: flow-ci passed
    ci: signoff-early-tile passed
    ci: signoff-early-top passed
    ci: signoff-function passed
    ci: signoff-mutants-tile failed
    ci: signoff-mutants-top failed
    ci: signoff-mutants-wide failed
    ci: top-check passed
    ci: top-check-bad passed
    ci: top-check-wide passed
    11 passed, 3 failed

The three mutant steps stopped before any mutant ran: their output folders held files of an earlier CI
run of the same clone, which had been stopped a minute after its start while its sign-off processes
went on writing::

    SIGNOFF ERROR: .../signoff/mutants_monkfish_ring holds files that signoff did not write; give another --out

With those folders removed and no other run in the clone, the three steps were run again one after the
other (``make signoff-mutants-top``, ``-wide``, ``-tile``, 20 s apart) and passed: 29 of 30 mutants and
20 of 20 control mutants caught on each of the standard block, the derivative and the tile. A whole CI
run with all 14 steps passing in one run has not been seen yet; the landing's CI run is that.
