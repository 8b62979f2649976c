===================================================
route-8: RTL without twins, routed with less margin
===================================================

1. Run
======

Route-8 took the RTL of e348b71 (no register held twice) through the
flow of 41f76e5: route-7's clock tree and hold settings, padding that
stops only inside the window, and global route with a tenth of M4 to
M7 held back and hold repair on the routes. Stages up to global route
ran with 6 or 8 threads, global and detailed route with 14. Its
databases are in the build cache (build/r8).

The first tree stopped the run: padding left clk_div4 at 394.7 ps,
below its 395 ps window, and the new window check ended the stage
(FLW-0040). The padding loop was corrected and the tree rebuilt. The
first global route reached 0 overflow and then stopped at the hold
repair on an unset variable, so global route ran twice.

2. Stages
=========

Synthesis gave 16,693 scan flops and 15,475.5 um2, 39 flops fewer than
route-7, in the frozen outline at 45.85% utilization. The tree sized up
17 leaf drivers and split 17 leaves (19 buffers). The register
arrivals at SS after repair, on the M4 estimate, are listed below (ps).

========== ========= ======== ======== ======== ========
Clock      Registers Mean     Least    Greatest Spread
========== ========= ======== ======== ======== ========
clk_core   2,799     341.3    326.7    365.5    38.8
clk_div2   3,386     407.2    376.9    430.5    53.6
clk_div4   9,563     407.8    377.0    450.3    73.3
========== ========= ======== ======== ======== ========

The macros' clock pins arrived 14.2 ps before their lane registers on
average (route-7: 31.9 ps). The hold buffers of each pass are listed
below.

================================= ======= =======
Pass                              Added   Limit
================================= ======= =======
Tree stage, SS                    2,367   none
Functional, FF                    4,810   7,500
Functional, SS                    0       500
Shift, SS                         478     1,000
Shift, FF                         353     1,000
After global route, SS            5       none
================================= ======= =======

3. Global route
===============

Global route ended without overflow. Setup was +43.7 ps and hold
+0.0 ps at SS on the global routes, and +7.7 ps (clk_div2) after the
five hold buffers.

::

    M4              978986        371332           37.93%             0 /  0 /  0
    M6              763654        248620           32.56%             0 /  0 /  0
    Total          5426053       1828236           33.69%             0 /  0 /  0

4. Detailed route
=================

Detailed routing converged more slowly than route-4's. The violation
counts after each pass were:

======== ======== ========
Pass     route-4  route-8
======== ======== ========
0        43,729   51,252
1        12,847   21,958
2        12,844   25,130
3        1,466    9,580
4        230      5,818
5        98       4,100
6        32       3,074
7        30       2,619
8        26       2,070
9        25       1,632
10       19       1,029
11       14       742
12       14       605
13       0        stopped
======== ======== ========

The router had passed 12 of its 20 passes in 2 h 20 min, its later
passes running on few threads, and it was stopped in pass 13 to land. After pass 4, 5,000 of the
5,818 violations lay in a window from
x = 140 to 180 um and y = 60 to 100 um, above the macro columns of
lanes 4 and 5, where the crossbar's and the slots' nets cross. They
were end-of-line keep-outs (2,386), shorts (1,453) and spacing (985),
mostly on M2 to M4. This is the same place as route-7's global route
overflow. The smaller margin on M4 to M7 let global route put the
demand there without overflow, which the detailed router then has to
resolve. The cause is the local density of crossing nets, which a
margin does not remove.

The placement at global route is shown by unit in runs/route-8/units.png
(make unit-image on grt.odb). The window lies in the pink crossbar
region above the macro columns of lanes 3 to 5, where the deskew
control's teal cells mix into it.

5. Not done
===========

Detailed routing was stopped in pass 13 to land, so route-8 has no
routed database yet, no ECO, no GDS and no sign-off run. Its stages
after global route, the extracted clock figures, hold at FF and the
own checks on a final database are therefore unmeasured.
