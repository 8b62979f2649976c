===================================================
clock-cal-1: clock wire estimate against extraction
===================================================

1. What was run
===============

scripts/clock_estimate.tcl was run with OpenROAD on route-4's final
database (build/pcs_rx/final.odb) against the SPEF that the clock report
extracted from it with the platform's rcx_patterns.rules
(build/pcs_rx/clock_report_ss.spef, the same wires as sign-off's
parasitics of route-4). In one session it times every register clock
pin of clk_core, clk_div2 and clk_div4 (16,740 clock pins with ring_clk,
of which 15,788 are compared) on the placement estimate under each
clock wire model, then reads the SPEF and times them again. It also
records the arrival at the input of every tree buffer above each pin,
and the leaf net, its driver, fanout, span and routed layers. The SS run
compared five models, the TT run the flow's own model with slews, and a
second TT run swapped every leaf driver to BUFx8, BUFx12 and BUFx16f on
the extracted wires. Each run took 2 threads and about 8 minutes.

The script stops on a database without routed clock wires and on a SPEF
that leaves a clock tree driver unannotated. Run on the placed cts.odb
it stopped as intended::

    [ERROR FLW-0060] /var/cache/pcs_rx_build/pcs_rx/cts.odb has no routed clock wires

2. Agreement at SS
==================

The flow's model reproduces the clock report (spread 68.6 ps estimated
against 122.8 ps extracted for clk_div4). The table gives, per clock,
the mean arrival and the estimate's error against extraction (ps).

============== ========= ========= ========= ======== ======== ========
Model          Clock     Est mean  Ext mean  Err mean Err sd   Err max
============== ========= ========= ========= ======== ======== ========
-layer M5      clk_core  342.6     348.6     -6.0     8.6      25.1
-layer M5      clk_div2  398.5     404.6     -6.1     11.1     41.3
-layer M5      clk_div4  396.1     405.6     -9.5     14.1     87.8
-layer M4      clk_core  355.3     348.6     6.7      7.6      18.4
-layer M4      clk_div2  412.0     404.6     7.4      10.6     24.0
-layer M4      clk_div4  408.9     405.6     3.3      14.0     75.1
-layer M3      clk_core  361.1     348.6     12.5     4.1      21.3
-layer M3      clk_div2  419.8     404.6     15.2     8.9      33.9
-layer M3      clk_div4  414.9     405.6     9.3      14.2     65.3
-layer M2      clk_div4  459.3     405.6     53.7     17.8     104.1
kit default    clk_div4  435.1     405.6     29.5     16.7     72.4
============== ========= ========= ========= ======== ======== ========

The kit default is the clock setting of setRC.tcl (0.0514 kohm/um,
0.1445 fF/um). Estimated spreads were 67.9 ps (M4) and 85.6 ps (M3) for
clk_div4, against 122.8 ps extracted. No single model brings every pin
within 10 ps: the error's standard deviation stays at 8 to 14 ps for
every model, because it comes from individual nets, not from a scale
on all of them.

3. Where the two part
=====================

The error at each buffer input was grouped by its level counted up from
the leaves (level 1 is the input of a leaf buffer). The table gives the
mean and standard deviation of the estimate's error (ps) at SS.

============ ===== ============== ============== ==============
Level        Pins  -layer M5      -layer M4      -layer M3
============ ===== ============== ============== ==============
7 to 13      22    +2.5 to +3.8   +11.1 to 11.5  +8.7 to 10.3
5 and 6      20    0.0, sd 3.5    +9.9, sd 3.0   +9.0, sd 2.0
3 and 4      70    -3.2, sd 5.1   +7.8, sd 4.9   +10.0, sd 4.4
2            86    -5.0, sd 7.2   +7.1, sd 6.9   +11.5, sd 7.8
1            429   -6.9, sd 11.2  +5.8, sd 10.9  +11.3, sd 10.4
============ ===== ============== ============== ==============

The root trunk (pads and the upper levels) agrees on M5 within 4 ps at
every pin. The branch buffers lose 10 ps against extraction on M5 down
to the leaf buffers, and the spread between branches opens at the last
branch level, whose nets feed up to 9 leaf buffers over 60 to 100 um.
The leaf stage itself agrees within 1 to 2 ps on average (within 11 ps
at every pin of a leaf of at most 50 um), except on the 30 leaves wider
than 60 um, where it reaches 45 ps.

The extracted wires explain this. Over the 433 leaf nets and the 201
nets above them, the SPEF and the routed database give:

========== =========== ========= =========== =========== ===========
Nets       Routed/HPWL M2 and M3 R per um    C per um    R per HPWL
========== =========== ========= =========== =========== ===========
Leaves     1.85        89%       67.4 ohm    0.167 fF    124.6 ohm
Branches   1.16        1%        24.8 ohm    0.174 fF    28.8 ohm
========== =========== ========= =========== =========== ===========

R includes the via cuts. The M5 estimate takes 19.3 ohm and 0.172 fF
per um of its Steiner length. Branch nets are routed on M4 and M5 as
estimated, but 16% longer, and the added capacitance slows the branch
buffers (M4's 0.189 fF/um removes most of that mean error, which is why
it is the best single model). Leaves are routed on M2 and M3 and 85%
longer than their HPWL, so their resistance per um of span is 6.5 times
the estimate's. On small leaves that costs little delay, but on the
wide ones it gives the slow edges and late arrivals that make the
extracted spread.

4. Leaf size for the slew limit
===============================

Every leaf of route-4 is driven by BUFx16f. Its worst extracted clock
slew at TT, by the HPWL of the leaf's pins, was (ps):

=========== ====== =========== ======== ===========
HPWL (um)   Leaves Fanout      Worst    Mean
=========== ====== =========== ======== ===========
below 20    161    1 to 41     40.2     24.4
20 to 30    118    4 to 41     46.5     27.9
30 to 40    69     4 to 40     47.5     30.4
40 to 50    34     5 to 40     49.5     33.0
50 to 60    20     17 to 41    60.6     38.5
60 to 80    23     12 to 40    65.9     44.5
above 80    7      21 to 40    187.6    94.0
=========== ====== =========== ======== ===========

A BUFx16f leaf of 40 registers within 50 um HPWL stays under 50 ps at
TT, 10 ps inside the 60 ps limit. With every leaf driver swapped on the
same wires (BUFx16f again reproduced the figures above), the worst
slews were (ps):

=========== ======= ======= =======
HPWL (um)   BUFx8   BUFx12  BUFx16f
=========== ======= ======= =======
below 20    47.4    42.5    40.2
20 to 30    53.5    49.1    46.5
30 to 40    55.3    50.4    47.5
40 to 50    58.3    52.7    49.5
50 to 60    70.0    63.9    60.6
=========== ======= ======= =======

For 50 ps at TT, a leaf of up to 40 registers can span 50 um on
BUFx16f, 30 um on BUFx12 and 20 um on BUFx8. In every band the worst
leaf had 30 registers or more.

5. Settings taken into the flow
===============================

The flow takes the M4 clock wire model, a cluster diameter of 40 um
with 40 registers, and the 50 um split of wide leaves. A leaf driver
whose registers span more than its cell allows in the table above
(20 um for BUFx8, 30 um for BUFx12) is sized up to BUFx16f after the
tree. The diameter goes below the 50 um limit because registers moved
from branch nets and macro buffers widen leaves after the builder.
M4 brings the mean arrival of each clock within 8 ps of extraction at
SS, where M5 left every clock early by 6 to 10 ps, but it leaves the
per-pin error as it is (standard deviation up to 14 ps). The tree
builder's characterization slew limit was not set, because its unit
differs between OpenROAD's documents and was not confirmed here.

6. Not checked
==============

None of the settings was run through the flow, so the tree they build,
its balance and its hold are unknown. The estimate was compared on one
database only, and only at SS for arrival and at TT for slew. FF was
not run. No model was found for trunk and leaves both within 10 ps per
pin, and no per-net estimate was tried. The M4 model's slews at TT were
not measured. BUFx8 and BUFx12 leaves were only swapped onto route-4's
wires, which were routed for BUFx16f leaves.
