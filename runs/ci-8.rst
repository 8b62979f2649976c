==========================================
ci-8: clean clone of 6a63916, idle machine
==========================================

A clean clone of 6a63916 ran the committed `.ci/run` (make -j3 test,
8 threads a flow stage, 6 cores a sign-off run) with an empty HOME and
PATH only, on an otherwise idle machine. It passed in 643 s, inside the
20 minute aim (ci-6: 1,634 s before the early check moved to the
globally placed database). The steps are listed below.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
synthesis                             250       flow
floorplan, power grid, placement      116       flow
scan stitching on the placed database 78        flow
early check                           196       flow
mutants (ends at)                     452       beside
===================================== ========= ==========

::

    scan_early: 78 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  sdc          22 of 22 items passed, 196 s
    rc=0 643 s
