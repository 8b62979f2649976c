===============================================
ci-19: clean clone of 53eabed
===============================================

A clean clone of 53eabed (the lane fences at 0.50 density and the
route-16 record so far) ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only and passed in 1,307 s (rc 0). The
machine was not idle: route-16 ran its repair, scan and tree stages at
10 threads beside it. The commits after it until the record add
documents and records only.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 612 s
    FLOORPLAN CHECK PASSED: 18 of 20 items, 2 not checked on this database
    FLOORPLAN CHECK FAILED: 2 of 20 items, 2 not checked on this database
    floorplan check failed the moved lane on exactly its two items
    exit 0 after 1307 s

The DIVCLK FAIL line is the bad-divider run and the FLOORPLAN CHECK
FAILED line the check on the copy with lane 1 moved, both of which must
fail. At 8 threads the placed database gives the lane shares that
route-16's placement gave at 4 threads (95.7, 95.5, 93.8, 95.1, 96.2,
96.8, 95.2 and 93.8%), with every PMA input register within 27.9 um of
its pin.
