===============================================
ci-12: clean clone of 24d6282, idle
===============================================

A clean clone of 24d6282 ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only, on an idle machine, and passed in
798 s (synthesis 266 s, placement 248 s). 24d6282 differs from c144e01
(ci-11) in records, documents, signoff/pending, runs/signoff.csv and
the generated crossing report only; the commit after it adds this
record and a note to runs/route-10.rst.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    FOURSTATE PASS: 400 cycles checked
    DIVCLK FAIL: 1459 misses
    PASS  bench        17 of 17 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 413 s
    SIGNOFF PARTIAL pcs_rx (not signed off): 4 passed; not applicable: lock
    rc=0 seconds=798

The DIVCLK FAIL line is the bad-divider run, which must fail.
