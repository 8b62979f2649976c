=================================================
ci-7: clean clone of 0ff8808, early check placed
=================================================

A clean clone of 0ff8808 ran `.ci/run` with an empty HOME and PATH
only, beside route-8's detailed routing, which held 14 of the 15
cores. To leave the router its cores, the clone's `.ci/run` was run
with THREADS=4 and SIGNOFF_JOBS=3 in place of 8 and 6, so the time is
not the committed script's. It passed in 1,365 s (ci-6: 1,634 s with
THREADS=8 beside lighter stages).

The early check now reads chains stitched on the globally placed
database, so detailed placement and placed repair left the longest
path. The steps are listed below.

===================================== ========= ==========
Step                                  Time (s)  Path
===================================== ========= ==========
bench and coverage                    393       beside
mutants (ends at)                     1,119     beside
synthesis                             474       flow
floorplan, power grid, placement      206       flow
scan stitching on the placed database 134       flow
early check (ends at)                 544       flow
===================================== ========= ==========

With the router's load, the mutants were the longest path here. The
flow path (synthesis to the early check) was about 1,360 s under the
same load and about 930 s from ci-6's stage times without it, which
would bring a run on an idle machine near the 20 minute aim. That run
was not made.

::

    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets
    scan_early: 134 s
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  sdc          22 of 22 items passed, 544 s
    rc=0 1365 s
