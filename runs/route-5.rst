=======================================
route-5: clock nets split in the ECO, dropped
=======================================

1. What was tried
=================

Route-4's extracted wires showed nine clock nets with a register clock
pin above 60 ps of slew at SS, the worst four being clk_div4 leaves of
35 to 40 registers over 72 to 108 um (runs/route-4.rst, section 7).
Flow 2d922ec added a step to the SS pass of the ECO: each clock net
driven by a buffer whose worst extracted sink slew was above 60 ps was
cut along its longer side into groups of equal count at most 30 um
long, each group driven by a copy of the driver fed from the driver's
input net. The run started from route-4's routed database (route.odb,
copied to its own build folder) on 8 threads.

2. Result
=========

The split took 42 nets and added 70 buffers; 41 nets were cut and one
was shorter than 30 um. The SS pass then inserted 180 hold buffers and
routed 870 nets clean (2,903 s, one DRT-1231 retry on the same pin as
route-4). On the FF extraction, before the FF pass, hold read (ps):

========= ========= ========== ======== ====================
Group     WNS       TNS        Failing  route-4 WNS, failing
========= ========= ========== ======== ====================
clk_core  -54.8     -2,001.2   96       -14.7, 45
clk_div2  -36.7     -3,146.1   159      -33.6, 108
clk_div4  -71.3     -14,266.0  1,349    -58.1, 560
ring_clk  -2.3      -8.6       7        -3.7, 2
========= ========= ========== ======== ====================

Only the sinks of split nets came earlier, so every path launched from
them and captured elsewhere lost hold. The FF repair inserted buffers
for 2,585 endpoints, ended at -16.3 ps with RSZ-0064, touched 11,629
nets, and global route then stopped with GRT-0116 (congestion). No
final database was made.

3. Decision
===========

The split is taken out again (commit 9322b07); the ECO is that of
37db4be, which made route-4's final database. Wide clock leaves have to
be prevented where the tree is built, with the tree balanced after
them, not cut after routing. This is listed in signoff/pending under
the clock rows.
