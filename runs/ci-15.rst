===============================================
ci-15: clean clone of a63e8d2
===============================================

A clean clone of a63e8d2, the last commit of route-12's round before
this record, ran the committed `.ci/run` (make -j3 test) with an empty
HOME and PATH only, on an otherwise idle machine, and passed in 882 s
(rc 0). The commit after it adds this record and the README's CI row.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    SIGNOFF PARTIAL pcs_rx (not signed off): 4 passed; not applicable: lock
    rc=0 882 s

The DIVCLK FAIL line is the bad-divider run, which must fail.
