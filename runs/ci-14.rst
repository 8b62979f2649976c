===============================================
ci-14: clean clone of 759b431
===============================================

A clean clone of 759b431 ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only, beside the own checks' last FF clock
report of route-12 at its start, and passed in 802 s (rc 0). 759b431
carries every flow change of route-12 (5569fe7 to 759b431), which touch
the ECO and the clock report only, after the global placement that CI
runs; the commits after it add records and documents.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 419 s
    SIGNOFF PARTIAL pcs_rx (not signed off): 4 passed; not applicable: lock
    rc=0 802 s

The DIVCLK FAIL line is the bad-divider run, which must fail.
