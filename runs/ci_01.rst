.. ---------------------------------------------------------------------------
.. ci_01.rst    Continuous integration with steps side by side
.. ---------------------------------------------------------------------------

Continuous Integration with Steps Side by Side (ci_01)
======================================================

``.ci/run`` ran in a fresh clone of commit 723979e under ``env -i`` with an
empty HOME, on the 15-core machine with nothing else running, and passed
all 12 steps in 13 minutes 38 seconds. The previous layout of CI, 14 steps
one after another at 8 threads, took 61 minutes (run signoff_07).

Each step runs in a make of its own with a pinned thread count, and the
counts of the steps that run together add up to at most 15. The base's
full-size flow (``final``) is the only layout flow. The steps that read
its layout wait for it and then take its files as made, so that no two
makes write one stage.

::

    passed  check-tools              0 s
    passed  model-test               1 s
    passed  formal                 105 s
    passed  bench                  457 s
    passed  mask-bench             818 s
    passed  final                  302 s
    passed  layout-checks          494 s
    passed  early                  109 s
    passed  check-floorplan          0 s
    passed  check-floorplan-bad      1 s
    passed  equiv                   24 s
    passed  equiv-layout           146 s
    12 passed, 0 failed

    real    13m38.433s
    user    106m58.443s

The critical path is ``final`` and then ``layout-checks`` (13.3 minutes),
with ``mask-bench`` (the mask RTL's lock, design, bench, coverage and
mutants at 4 threads) beside it. The two floorplan steps read the placed
design that ``final`` made and print their verdicts within a second.

What left CI for ``make signoff``: the grade's bench at 6.666 ns (the
grade shares the mask RTL and bench), the layouts of releases 1.1 to 1.4,
their sign-off runs and project scripts, and the views. A failed step's
path (each reader making its own inputs under a lock) was exercised only
with ``make -n`` and with short steps, not in this run.
