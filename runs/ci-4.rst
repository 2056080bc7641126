ci-4: CI on the release commit
==============================

``HOME= bash .ci/run`` in a fresh clone of the release commit of release-2, beside that run at a lower
priority: 10 passed, 0 failed, in 627 s, ending with ``ci: top-check-bad passed``.
