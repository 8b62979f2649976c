===============================================
ci-17: clean clone of e5beacb
===============================================

A clean clone of e5beacb (the design and flow of ca6d30f with the
route-14 record) ran the committed `.ci/run` (make -j3 test) with an
empty HOME and PATH only and passed in 891 s (rc 0). The machine was
not idle: clean-1's own checks ran at 10 threads beside it for its
first minutes. The commits after it add documents and records only.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 482 s
    FLOORPLAN CHECK PASSED: 16 of 18 items, 2 not checked on this database
    SIGNOFF PARTIAL pcs_rx (not signed off): 4 passed; not applicable: lock; not run: ...
    exit 0 after 891 s

The DIVCLK FAIL line is the bad-divider run, which must fail. The
floorplan check on the placed database passes its utilization item
(45.85% of 37,035.5 um2), the one it leaves out on a routed database.
