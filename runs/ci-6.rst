==========================================
ci-6: clean clone of aa101f2, bench beside
==========================================

1. Run
======

A clean clone of aa101f2 ran `.ci/run` with an empty HOME and PATH
only, beside route-8's clock tree and hold stages on the same machine.
It passed in 1,634 s (ci-5, 38a4127: 1,907 s, run one after the other).

2. Where the time goes
======================

`make -j3 test` now runs the bench, coverage and mutants beside the
flow, so the flow and the early check are the longest path. The stage
times are listed below.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
divided clock checks, four-state      under 30  beside
bench and coverage                    205       beside
mutants (ends at)                     632       beside
synthesis                             399       longest
floorplan, power grid, placement      185       longest
detailed placement and repair_design  373       longest
placed repair and its two reports     368       longest
scan stitching                        69        longest
early check                           236       longest
===================================== ========= ==========

The longest path is 1,630 s. The requirement's aim of 20 minutes is not
met. The flow in CI runs past global placement to scan stitching,
because the early check's scan_out bounds match paths only once chains
exist, and that costs about 810 s. The next commit stitches the chains
on the globally placed database for the early check instead. Tried on
route-8's placed database, the stitching took 107 s and the early check
passed every item (sdc 22 of 22, constrained 19 of 19, exceptions 3 of
3).

3. Checks
=========

Every check passed, the new ones included::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    DIVCLK FAIL: 1459 misses
    bad divider caught
    PASS  bench        17 of 17 items passed, 195 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  sdc          22 of 22 items passed, 236 s
    rc=0 1634 s
