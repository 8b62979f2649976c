===============================================
ci-18: clean clone of 7b6437c
===============================================

A clean clone of 7b6437c (the lane fences, the held ECO route and the
port pass before the settle pass) ran the committed `.ci/run`
(make -j3 test) with an empty HOME and PATH only and passed in 1,076 s
(rc 0). The machine was not idle: clean-2's make signoff ran synthesis,
placement and detailed placement at 10 threads beside it. The commits
after it until the record add documents and records only.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        17 of 17 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 584 s
    FLOORPLAN CHECK PASSED: 18 of 20 items, 2 not checked on this database
    FLOORPLAN CHECK FAILED: 2 of 20 items, 2 not checked on this database
    floorplan check failed the moved lane on exactly its two items
    exit 0 after 1076 s

The DIVCLK FAIL line is the bad-divider run and the FLOORPLAN CHECK
FAILED line the floorplan check on the copy with lane 1 moved three
columns east, both of which must fail. At 8 threads the placed database
gives the lane shares of run place-3 at 4 threads (95.8, 93.9, 94.2,
94.7, 95.5, 96.3, 96.3 and 93.4%), and every PMA input register lies
within 21.8 um of its pin.
