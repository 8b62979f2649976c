===============================================
ci-13: clean clone of 35b108e, idle
===============================================

A clean clone of 35b108e ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only, on an idle machine, and passed in
about 808 s, from its start at 00:31:14 to the log's last line at
00:44:42 (synthesis 270 s, placement 246 s). 35b108e carries every
flow change of route-11 (04f022e, 2eb1c85, 6fb8047), which touch the
ECO only, after the global placement that CI runs; the commit after it
adds this record.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 442 s
    SIGNOFF PARTIAL pcs_rx (not signed off): 4 passed; not applicable: lock
    rc=0

The DIVCLK FAIL line is the bad-divider run, which must fail.
