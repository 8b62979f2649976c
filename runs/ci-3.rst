=======================================
ci-3: CI on a clean clone of c69d8ab
=======================================

A clean clone of commit c69d8ab was run as `bash .ci/run` with an empty
HOME and a bare environment, at lower priority (nice 5) while the ECO
stage of run route-4 used 14 of the 15 cores. Every target passed and
no make error was printed, in 2,446 s; the exit code itself was not
recorded. The log's summary lines:

::

    FOURSTATE PASS: 400 cycles checked
    PASS  bench        17 of 17 items passed, 355 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 749 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  placement    2 of 2 items passed, 52 s
    PASS  exceptions   3 of 3 items passed, 405 s
    PASS  constrained  19 of 19 items passed, 407 s
    PASS  sdc          22 of 22 items passed, 408 s

The clone has no lock folder beside it, so the lock check was not
applicable. The two floorplan items not checked are the wire items of
a placed database. The time is well over the 20 minutes aimed at
because the cores were shared; run ci-2 took 1,439 s alone.

The commit after c69d8ab changes only records, documents, the pending
list and .ci/run, which now also installs Icarus Verilog and Verilator
from Debian when they are missing. That commit was not run through CI
before landing.
