==============================================
ci-9: clean clone of 8bcde72, beside the ECO
==============================================

A clean clone of 8bcde72 ran the committed `.ci/run` (make -j3 test,
8 threads a flow stage, 6 cores a sign-off run) with an empty HOME and
PATH only, at nice 10 beside route-9's ECO stage (14 threads). It
passed in 892 s. Placement is now routability-driven (27b9cda, 530f8c8)
and took 254 s (ci-8: part of 116 s for floorplan, power grid and
placement), which puts it on the longest path with synthesis.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
synthesis                             286       flow
floorplan, power grid                 38        flow
placement                             254       flow
scan stitching on the placed database 81        flow
early check                           230       flow
mutants (ends at)                     480       beside
===================================== ========= ==========

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 480 s
    place: 254 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  sdc          22 of 22 items passed, 230 s
    rc=0 892 s

The DIVCLK FAIL line is the bad-divider run, which must fail (make
check-divclk-bad passes on it).
