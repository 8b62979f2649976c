===============================================
ci-20: clean clone of 92aa229
===============================================

A clean clone of 92aa229 (the skew clear of a disabled lane, the
specification's clock windows, the padded channel ends, the documents
and the stricter bench) ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only and passed in 1,015 s (rc 0). It ran
on three cores of its own (taskset 12-14) beside clean-3's detailed
route, which had cores 0 to 11.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 734 s
    FLOORPLAN CHECK PASSED: 18 of 20 items, 2 not checked on this database
    FLOORPLAN CHECK FAILED: 2 of 20 items, 2 not checked on this database
    floorplan check failed the moved lane on exactly its two items
    ci rc=0 1015 s

The DIVCLK FAIL line is the bad-divider run and the FLOORPLAN CHECK
FAILED line the check on the copy with lane 1 moved, both of which must
fail. The bench's reset_cycles run now ends with two lanes disabled in
an aligned port with skew, whose LANE_STATUS must read 0000. At 8
threads the placed database gives lane shares of 96.0, 93.9, 93.8,
93.6, 94.9, 95.7, 95.8 and 93.6%, with every PMA input register within
23.7 um of its pin.
