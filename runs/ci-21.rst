===============================================
ci-21: clean clone of dea70c1
===============================================

A clean clone of dea70c1 (route-17's fences at 0.50 with the ring
node's fence, the ECO pad fix) ran the committed `.ci/run` (make -j3
test) with an empty HOME and PATH only and passed in 700 s (rc 0), on
three cores of its own (taskset 12-14); route-17's ECO stage ran on the
other cores until 16:09.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 471 s
    FLOORPLAN CHECK PASSED: 18 of 20 items, 2 not checked on this database
    FLOORPLAN CHECK FAILED: 2 of 20 items, 2 not checked on this database
    floorplan check failed the moved lane on exactly its two items
    PASS  constrained  19 of 19 items passed, 137 s
    ci rc=0 700 s

The DIVCLK FAIL line is the bad-divider run and the FLOORPLAN CHECK
FAILED line the check on the copy with lane 1 moved, both of which must
fail. At 8 threads the placed database gives the lane shares that
route-17's placement gave at 3 threads (95.2, 95.3, 95.0, 95.8, 95.6,
96.3, 95.0 and 95.3%), with every PMA input register within 33.3 um of
its pin.
