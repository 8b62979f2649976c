===============================================================
clean-3: release 1.1's second clean make signoff (attempt 2)
===============================================================

1. What was run
===============

A clean clone of f71c1d3 ran ``make signoff THREADS=12 SIGNOFF_JOBS=6``
from 11:20 UTC with an empty build folder. The commit carries the skew
clear of a disabled lane (2f5c68b), the specification's insertion
windows with the tree aimed at 360 and 415 ps (5bbc7b3), and one site
of padding on each side of the cells in the south 10 um of every lane
column at each legalization ahead of routing (f71c1d3). The machine was
idle apart from two bench runs on two cores and, from 12:08, ci-20 on
cores 12 to 14, with the run held to cores 0 to 11.

The run was stopped in detailed routing twice. At 12:54 it was stopped
at the start of iteration 11, on a reading of iteration 9 (963
violations) that missed iteration 10's fall to 618. The same build was
pulled to 2ffe96b, whose differences from f71c1d3 are documents, bench
and records only, so that no stage before the detailed route ran again,
and ``make signoff`` was started again at 12:57. Its detailed route
repeated the first one's violation counts exactly up to iteration 10
and was stopped at 14:12 in iteration 14, with 441 violations left and
the floorplan change of route-17 ready.

2. Stage times
==============

The stage times of build/pcs_rx/logs/\*.time are listed below, with
clean-2's at 10 threads for comparison.

================= ========= ========= =============================================
Stage             clean-3   clean-2   Note
================= ========= ========= =============================================
synth             192 s     343 s
floorplan         35 s      71 s
pdn               11 s      19 s
place             166 s     402 s
dplace            171 s     293 s
repair            192 s     302 s     with the two timing reports
scan              41 s      58 s
cts               662 s     1,020 s
hold, four passes 306 s     419 s
grt               197 s     310 s
drt               stopped   stopped   61 min to iteration 10; then 75 min to 13
================= ========= ========= =============================================

Through global route the stages took 1,973 s (clean-2 3,237 s, clean-1
2,005 s at 10 threads).

3. Placement and global route
=============================

The tree reached its new targets: means of 360.8, 421.7 and 416.5 ps
at SS on the estimate after the root pads (clk_core, clk_div2,
clk_div4), with clk_div4 spread over 37.4 ps (clean-2: 78.1 ps).
Global route had no overflow and setup at +10.4 ps at SS, with 6,286
hold buffers before routing (2,116 at the tree, 3,442 at FF in the
functional mode, 440 and 288 in the shift mode, none at SS or global
route). runs/clean-3/units.png shows the globally routed database,
cells by unit.

The table gives the cells' share of the rows in each lane's channel
(22 um east of its macro) by height, on the placed and on the globally
routed database.

============ ========== ========== ========== ========== ============
Database     Height     Lane 0     Lanes 1-7  Lane 1     Lane 7
============ ========== ========== ========== ========== ============
place.odb    0-10 um    82%        62-72%     72%        62%
place.odb    10-20 um   82%        59-73%     73%        59%
place.odb    20-30 um   75%        64-75%     74%        64%
grt.odb      0-10 um    82%        69-79%     79%        69%
grt.odb      10-20 um   95%        66-85%     85%        66%
grt.odb      20-30 um   91%        76-86%     85%        76%
============ ========== ========== ========== ========== ============

Global placement packs lane 0 harder than its neighbours from the
start. The padding at the channel ends moved the cells of the south 10
um north (up to 32.9 um in the first hold pass), which put lane 0's
channel at 91 to 95% from 10 to 30 um.

4. Detailed route
=================

The counts after each iteration were:

========== ============ ==========
Iteration  Violations   clean-2
========== ============ ==========
0          44,307       43,875
1          11,500       10,979
2          9,855        8,201
3          2,334        1,080
4          1,603        685
5          1,434        566
6          1,131        514
7          1,100        483
8          991          483
9          963          stopped
10         618
11         538
12         525
13         441
========== ============ ==========

The report after iteration 12 places 524 of its 525 violations in x =
30 to 50 um, y = 0 to 40 um, lane 0's channel south of y = 40 um. On
the report after iteration 4, 450 of the violating nets whose names
were found are lane 0's own, 12 join lanes 0 and 1, and 2 are lane 1's;
apart from the two supply nets, none reaches shared logic. The channel end padding moved lane 0's problem
10 to 20 um north instead of removing it.

5. Cause and next step
======================

The strip west of lane 0 above the keep-out held deskew control and
crossbar cells (71 and 48 um2 at global route), and lane 0's channel
was the densest of the eight at placement. Route-17 keeps the strip for
the ring node with a fence of its own and sizes the lane fences at 0.50
density, which brought lane 0's channel to 71, 67 and 63% at global
route.

6. Not run
==========

No ECO pass, GDS, view, sign-off or own check ran, so this attempt has
no sign-off verdict and no total time.
