===============================================
ci-11: clean clone of c144e01, beside a route
===============================================

A clean clone of c144e01 ran the committed `.ci/run` (make -j3 test,
8 threads a flow stage, 6 cores a sign-off run) with an empty HOME and
PATH only, beside route-10's last ECO route (12 threads). It passed in
922 s. Placement took 349 s against 247 s in ci-10, which ran nearly
idle.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
synthesis                             266       flow
floorplan, power grid                 46        flow
placement                             349       flow
scan stitching on the placed database 66        flow
early check                           192       flow
mutants (ends at)                     455       beside
===================================== ========= ==========

::

    FOURSTATE PASS: 400 cycles checked
    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 455 s
    place: 349 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    PASS  sdc          22 of 22 items passed, 192 s
    rc=0 seconds=922

The DIVCLK FAIL line is the bad-divider run, which must fail (make
check-divclk-bad passes on it). c144e01 holds every flow change of
this session; the commits after it change records, documents,
signoff/pending, runs/signoff.csv and the generated crossing report.
