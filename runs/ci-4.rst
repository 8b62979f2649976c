=======================================
ci-4: CI on a clean clone of bbba112
=======================================

A clean clone of commit bbba112 was run as `bash .ci/run` with an empty
HOME and a bare environment (PATH, FLOW_HOME and PYTHON_EXE only), at
lower priority (nice 10) while a full sign-off run used 10 cores. It
exited 0 after 2,116 s. The log's summary lines:

::

    FOURSTATE PASS: 400 cycles checked
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        17 of 17 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 333 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  placement    2 of 2 items passed, 25 s
    PASS  exceptions   3 of 3 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  sdc          22 of 22 items passed, 284 s

The clone has no lock folder beside it, so the lock check was not
applicable. The two floorplan items not checked are the wire items of
a placed database. The time is over the 20 minutes aimed at because the
cores were shared; run ci-2 took 1,439 s alone.

The commits after bbba112 change records, documents, the pending list
and scripts/clock_report.tcl, which `make test` does not run.

A second clean clone, of commit 2454513, was run the same way but with
PATH alone in the environment and no other job on the machine: it
exited 0 after 1,916 s with the same summary lines. The commit after it
changes only the README.
