===============================================
ci-10: clean clone of db047fd, nearly idle
===============================================

A clean clone of db047fd ran the committed `.ci/run` (make -j3 test,
8 threads a flow stage, 6 cores a sign-off run) with an empty HOME and
PATH only, beside route-9's views check (3 threads). It passed in
798 s. Routability-driven placement (247 s) is on the longest path
with synthesis (253 s); ci-8 took 643 s before it.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
synthesis                             253       flow
floorplan, power grid                 36        flow
placement                             247       flow
scan stitching on the placed database 67        flow
early check                           193       flow
mutants (ends at)                     440       beside
===================================== ========= ==========

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 440 s
    place: 247 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  sdc          22 of 22 items passed, 193 s
    rc=0 798 s

The DIVCLK FAIL line is the bad-divider run, which must fail (make
check-divclk-bad passes on it). The commits after db047fd change
records, documents and signoff/pending only.
