======================================================
route-16: fences at 0.50 density, through global route
======================================================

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
um (5%). runs/route-16/units.png shows the placed database, cells by
unit as in the README: the fences reach about 80 um, and the crossbar
and deskew control fill the narrower north band and the strip above the
keep-out. The floorplan check passes on the placed database: each lane's
own cells lie 93.8 to 96.8% in its column, and the farthest PMA input
register of a lane lies 4.3 to 27.9 um from its pin.

3. Tree, hold and global route
==============================

The stages after placement ran at 10 threads, beside ci-19 for their
first 30 minutes. The figures against clean-2's (fences at 0.65) are
listed below.

================================ ======================= =======================
Figure                           route-16 (0.50)         clean-2 (0.65)
================================ ======================= =======================
Setup at SS after the tree       +1.1                    +1.7
Setup at SS after global route   +21.8                   +49.8
clk_div4 spread after the tree   53.4 ps                 78.1 ps
Hold buffers, tree stage         2,449                   2,019
Hold buffers, func FF            4,197                   2,548
Hold buffers, shift SS and FF    553 and 342             633 and 506
Demand M2 to M7 at global route  36.56%                  34.29%
Overflow at global route         65 (M4 15, M5 11, M6    0
                                 38, M7 1)
================================ ======================= =======================

Global route ended with congestion::

    M4              978986        446804           45.64%             2 /  0 / 15
    M5              983295        260717           26.51%             0 /  3 / 11
    M6              763654        244069           31.96%             3 /  0 / 38
    Total          5426355       1984136           36.56%             5 /  4 / 65
    [WARNING GRT-0115] Global routing finished with congestion.

All 55 congested gcells of its report lie at x = 23.9 to 27 um and
y = 27 to 47 um, the corner of the keep-out's north edge and lane 0's
even macro, on nets such as g_lane[0].u_deskew_buffer.odd_read_payload
and g_lane[2].u_deskew_buffer.even_read_payload: read data of lanes 0
to 2 running west to the shared logic that the narrower north band (55
um instead of 70) pushed into the strip above the keep-out.

4. Decision
===========

The run was stopped in the global route stage's repair, before
detailed routing, since its global route had overflow. The fences go
back to 0.65 density (a90424b), whose global route is clean, and the
lane 0 channel of clean-2 stays open: its remedy has to lower the
density at the lane's pins without narrowing the north band, or keep
the shared logic out of the strip west of lane 0, as the plan places
only the ring node there. Neither was tried.
