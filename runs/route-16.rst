=====================================================
route-16: fences at 0.50 density, through detailed route
=====================================================

1. What was run
===============

Clean-2 stopped in detailed routing with 467 of its 483 violations in
the south 10 um of lane 0's channel, which its fences, sized at 0.65
density, had let global placement pack to 83% of the rows at placement
and 91% after the hold stages. Two remedies were tried on clean-2's
synthesis and floorplan, at 4 and 5 threads.

========================= =================================================
Trial                     Outcome
========================= =================================================
Channel cap of 65%        global placement read a target density of -0.47
inside every fence        in every fence and diverged (GPL-0305); commit
(20bb115)                 20bb115, taken out in c4d2d7a
-overflow 0.05            the lane_7 region's overflow stayed at 1.859 from
                          its first iteration, stopped after 1,360
-pad_left 1 -pad_right 1  the same, stopped after 1,480 iterations
Fences at 0.50 density    placed in 10 minutes at 4 threads; kept (ed22a01)
========================= =================================================

The fences at 0.50 density end 78.84 um (lane 7) to 81.00 um above the
south edge and are 42% full at placement. Their placed database then
went on through `make FLOW_RESULTS=... THREADS=10 -o place.odb drt` at
ed22a01.

2. Placement
============

The cells in the south 10 um of each channel (a box 12 um wide east of
each lane's macro) on the placed databases are listed below.

==== ======================= =======================
Lane Fences at 0.65          Fences at 0.50
==== ======================= =======================
0    96.5 um2, 623 cells     73.3 um2, 470 cells
1    86.4 um2, 558 cells     55.1 um2, 364 cells
6    101.8 um2, 727 cells    72.9 um2, 510 cells
==== ======================= =======================

At 0.50 the eight boxes hold 55.1 to 73.3 um2, 47 to 63% of their
rows. The wire length after legalization rose from 853,510 to 897,434
um (5%). The floorplan check passes on the placed database: each lane's
own cells lie 93.8 to 96.8% in its column, and the farthest PMA input
register of a lane lies 4.3 to 27.9 um from its pin.
