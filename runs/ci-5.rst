=======================================
ci-5: CI on a clean clone of d71965e
=======================================

A clean clone of commit d71965e, the first with the new synthesis names,
the frozen outline and the bench fix, was run as `bash .ci/run` with an
empty HOME and PATH alone in the environment, at lower priority (nice
10) while run route-6 held 14 threads in global and detailed routing.
It exited 0 after 2,474 s. The log's summary lines:

::

    FOURSTATE PASS: 400 cycles checked
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 330 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  placement    2 of 2 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 634 s
    PASS  constrained  19 of 19 items passed, 636 s
    PASS  sdc          22 of 22 items passed, 637 s

The lock check was not applicable, since the clone has no lock folder
beside it. The time is over the 20 minutes aimed at because the cores
were shared with the routing run, as in ci-4.

A second clean clone, of commit 38a4127, was run the same way and
exited 0 after 1,907 s with the same summary lines (the routing run was
stopped during it). The commits after 38a4127 change only records and
the README.
