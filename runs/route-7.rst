==========================================================
route-7: calibrated clock tree and global route congestion
==========================================================

1. Run
======

Route-7 took the RTL of 637efa0 (the BIP twin removed) through the
flow of ee3ce91 with 8 threads: insertion windows at or below the
caps, clock wires estimated on M4, leaves sized for slew, lane clock
gates at their lanes, macro clock buffers one level higher and a
buffer count limit on each hold pass. It was stopped after global
route, because global route overflowed by 348. Its stages and
databases are in the build cache (build/r7), and a second global
route on its hold database judged the layer adjustments (build/r7g).

2. Clock tree
=============

Each lane's three clock gates were placed at the centre of the lane's
registers, for example lane 4 at (204.5, 70.0) um, where placement had
left them at (144, 115) um. The tree sized up 19 leaf drivers and split
19 leaves (23 buffers). Padding brought the means into their windows.
The table gives the register arrivals at SS on the M4 estimate (ps).

========== ========= ======== ======== ======== ========
Clock      Registers Mean     Least    Greatest Spread
========== ========= ======== ======== ======== ========
clk_core   2,799     341.5    330.8    354.7    23.9
clk_div2   3,386     401.7    372.4    441.4    69.0
clk_div4   9,603     402.9    370.2    433.1    62.9
========== ========= ======== ======== ======== ========

The macros' clock pins arrived at 371.0 ps on average, 31.9 ps before
their lane registers, where route-6 clocked them about 20 ps after.

3. Hold buffers
===============

Each pass reported its count against its limit. The functional pass at
FF fell from 6,433 (route-6) to 4,467, and the shift pass at FF from
14,759 to 198.

::

    Hold buffers added in func mode at FF: 4467 (limit 7500)
    Hold buffers added in func mode at SS: 0 (limit 500)
    Hold buffers added in shift mode at FF: 198 (limit 1000)
    Hold buffers added in shift mode at SS: 306 (limit 1000)

The tree stage's own hold repair at SS added 1,697.

4. Global route
===============

With a quarter of every layer held back, global route ended after 15
congestion passes with 348 overflow, against 44 in route-4 and 572 in
route-6.

::

    M2              800768        394501           49.27%             2 /  0 / 48
    M4              869414        368180           42.35%             2 /  1 / 136
    M5              869450        250174           28.77%             1 /  2 /  8
    M6              588906        220131           37.38%             3 /  1 / 148
    M7              595041         43981            7.39%             0 /  1 /  3
    Total          4846782       1871240           38.61%             9 /  6 / 348

The overflow lay on the horizontal layers, in a band from x = 120 to
190 um over the macro columns of lanes 3 to 5 and in a column near
x = 165 um that carries the slot outputs and the crossbar's nets east
and west. The cell area in those windows was within 3% of route-4's,
so the demand came from the nets crossing them, while M5 and M7 were
29% and 7% used. Setup on the routes was -41.1 ps on 6 clk_core
endpoints, from detours around the congestion.

The same hold database was routed again with 0.15 held back on M4 to
M7 (M2 and M3 kept at 0.25). The figures before and after are listed
below (SS, global route parasitics).

============================ =============== ===============
Figure                       0.25 everywhere 0.15 on M4-M7
============================ =============== ===============
Overflow                     348             16
Setup, worst (clk_core)      -41.1 ps        +25.9 ps
Hold, worst at SS            -14.0 ps        -11.8 ps
                             (clk_div4)      (clk_core, 45)
============================ =============== ===============

The flow now holds back 0.10 on M4 to M7 and repairs hold at SS on the
global routes, incremental in the same guides (commit of this record).
Route-8 takes both.

The placement at global route is shown by unit in runs/route-7/units.png
(make unit-image on grt.odb), with the macros in grey and the keep-out
hatched red. The overflow band lies over the pink crossbar region and
the macro columns below it.

5. Not checked
==============

Route-7 was not detail-routed, so none of its figures is extracted. FF
hold after global route was not timed.
