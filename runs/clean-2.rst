===============================================================
clean-2: release 1.1's first clean make signoff (attempt 1)
===============================================================

1. What was run
===============

A clean clone of 7b6437c (lane fences in global placement, the held ECO
route, the port pass before the settle pass) ran
``make signoff THREADS=10 SIGNOFF_JOBS=6`` in one go from 01:38 UTC,
with its build folder empty and the locked files beside the clone. The
machine was not idle at first: ci-18 ran beside synthesis, placement
and detailed placement until 02:00, and a held route trial at 4 threads
(route-15, section 4) beside the tree stage until 02:33. From 02:33 on
the run had the machine to itself, apart from short single-thread
probes.

2. Stage times
==============

The times of build/pcs_rx/logs/\*.time, with clean-1's at the same
thread count for comparison, are listed below.

================= ========= ========== ===========================================
Stage             clean-2   clean-1    Note
================= ========= ========== ===========================================
synth             343 s     241 s      beside ci-18's synthesis
floorplan         71 s      19 s       lane fences and the unit vote
pdn               19 s      16 s
place             402 s     247 s      beside ci-18
dplace            293 s     267 s
repair            230 s     186 s      with the two timing reports, 302 s
scan              58 s      48 s
cts               1,020 s   374 s      beside the held route trial; not traced
hold, four passes 419 s     341 s
grt               310 s     203 s
================= ========= ========== ===========================================

Through global route the stages took 3,237 s, against 2,005 s in
clean-1.

3. Placement and global route
=============================

The fences end 64.80 um (lane 7) to 66.42 um above the south edge, and
each lane's 795 to 808 um2 of cells fill 55% of its rows at placement.
The placed database equals place-3's in every lane share, at 10 threads
as at 4 and 8. runs/clean-2/units.png shows the globally routed
database (grt.odb), cells by unit as in the README.

The table compares the stages up to global route with clean-1's
(setup and hold in ps at SS unless named, hold buffers as the stages
count them).

================================ ======================= =======================
Figure                           clean-2                 clean-1
================================ ======================= =======================
Setup after detailed placement   -132.4 (11 endpoints)   +17.5
Setup after repair               +28.6                   +14.1
Setup after the tree             +1.7                    +2.8
Setup after global route         +49.8                   -16.3
Hold buffers, tree stage         2,019                   2,077
Hold buffers, func FF            2,548                   4,787
Hold buffers, shift SS           633                     1,103
Hold buffers, shift FF           506                     850
Hold buffers, func SS and grt    0                       0
Hold buffers before routing      5,706                   8,817
Overflow at global route         0                       0
Demand M2 to M7                  34.29%                  29.63%
Hottest 20 um square, M2 to M5   67.4% (x 120, y 80)     81.8% (x 180, y 80)
================================ ======================= =======================

The lanes in their columns cut the hold buffers before routing by 35%
and spread the routing demand (no 20 um square over 70% of its M2 to M5
tracks), but they raised the total demand by 16%. The clock means after
the tree were 344.1, 407.4 and 397.7 ps on the estimate (clean-1 350.2,
401.3, 398.1), with clk_div4 spread over 78.1 ps (clean-1 37.5) and the
clk_div4 to clk_core crossing pairs down to -90.2 ps on the estimate,
which the slow pass's lane pads are to mend.

4. Detailed route
=================

The detailed route took longer than clean-1's in every iteration at the
same thread count, in line with the higher demand.

========== ============ ============ ============ ============
Iteration  clean-2      violations   clean-1      violations
========== ============ ============ ============ ============
pin access 7:34                      4:40
0          18:16        43,875       17:50        41,704
1          19:47        10,979       16:21        10,792
2          17:51        8,201        11:25        9,819
3          7:19         1,080        4:31         1,130
4          3:50         685          2:05         388
5          3:21         566          1:18         194
6          3:23         514          1:18         142
7          3:34         483          1:23         115
8          5:53         483          1:15         103
========== ============ ============ ============ ============

Clean-1's route reached 0 violations in its 17th iteration. Clean-2's
stayed at 483 from the 7th to the 8th iteration, and the run was
stopped in its 9th iteration (468 violations at 40% of it) at 04:08
UTC, 9,035 s after its start, since it was not converging::

    make signoff rc=2 9035 s end 2026-12-27T04:08:41Z

5. Cause
========

The router's report after the 8th iteration places 467 of the 483
violations in x = 30 to 50 um, y = 0 to 10 um, the south end of lane
0's channel, and the other 16 at the keep-out's north-east corner
(x = 20 to 30 um, y = 20 to 30 um); 170 are on M2, 125 on M4 and 117
on M3. The cells in the south 10 um of each channel, counted on
clean-2's grt.odb over a box 12 um wide east of each lane's macro, fill
75 to 92% of the rows there:

==== ============= ============
Lane Cell area     Cells
==== ============= ============
0    109.6 um2     777
1    102.0 um2     742
2    89.3 um2      679
3    92.5 um2      717
4    97.6 um2      715
5    91.0 um2      655
6    110.2 um2     797
7    93.7 um2      712
==== ============= ============

The fences hold each lane at 55% of its rows on average, but global
placement packs the front end against the lane's PMA pins at the south
edge. Every lane is so packed, and lane 0's channel alone failed, since
the keep-out closes its west side on every signal layer up to M7, where
the other lanes can route over the macro to their west. Release 1.0
held the channels to 40% cell density during global placement, a cap
that run place-3 dropped because the fences could not hold their lanes
under it.

Two remedies were tried on clean-2's synthesis (run route-16). A cap
of 65% on the channels inside the fences (20bb115) made global
placement read a negative target density in every fence and diverge
(GPL-0305), and was taken out. Fences sized at 0.50 density brought the
south end of every channel to 47 to 63% of its rows at placement, but
narrowed the north band and left 65 overflows at global route, so they
were taken out too (a90424b) and main's flow is 7b6437c's again.

6. Not run
==========

The ECO passes, the GDS, the views, sign-off and the own checks did not
run, so this attempt gives no figure for them, no sign-off verdict and
no total time. Through the 8th routing iteration it had taken 2.5
hours, against 1.8 hours for clean-1's stages through detailed routing.
