=======================================
route-4: clock buffers for the macros, pins clear of the grid, clean route
=======================================

1. Result
=========

The RTL of commit 38bcccc was taken from the scan database of run
route-2 (synthesis to scan stitching on 6 threads, flow 1dfc75e, whose
stage inputs equal these but for two procedures that only the route
and ECO stages call) through the clock tree and hold repair on 4
threads (flow 9523be6), global route on 8 threads and detailed route on
8 threads (flow de2c692). Detailed routing ended clean, with no
violation, after pass 13, in 5,742 s at a peak of 18.5 GB.

.. image:: route-4/route.png

The picture shows the routed database before the ECO, supplies hidden.

The ECO stage (flow c32764c, 14 threads) was stopped in its SS pass
before landing, so no final database, GDS, sign-off run, views or own
check on a final database exist from this run.

2. Clock trees
==============

The flow of commit 9523be6 gives each macro a clock buffer of its own,
moves registers off branch nets (3 moved) and keeps the tree levels
even across the lane clock gates. Arrival at SS after repair, on the
placement estimate with clock wires on M5 (build log cts.log), in ps:

========= ======== ======= ======== ======== =====================
Clock     Pins     Mean    Least    Greatest Spread (route-2)
========= ======== ======= ======== ======== =====================
clk_core  2,799    354.9   341.6    387.6    46.0 (46.0)
clk_div2  3,386    410.8   381.2    443.2    62.0 (80.2)
clk_div4  9,603    408.4   378.3    446.9    68.6 (95.4)
macros    16       414.8   391.0    439.3    48.4 (39.3)
ring_clk  952      214.8   206.9    220.0    13.1 (13.1)
========= ======== ======= ======== ======== =====================

3. Hold repair and global route
===============================

After the four hold passes, setup at SS was +14.4 ps (clk_core) and
hold +5.9 ps at SS and +3.1 ps at FF (clk_div4, worst). Before global
route 203 pins moved clear of the supply grid (at most 0.576 um), and
the floorplan check's pin order item passed on the moved pins. Global
route left 44 overflow (route-2: 55), with setup +4.7 ps and hold
-9.0 ps (clk_core, 40 endpoints), -11.8 ps (clk_div4) and -9.4 ps
(ring_clk) at SS on its parasitics.

4. Detailed route
=================

Violations after each pass, from the stage log:

    43,729  12,847  12,844  1,466  230  98  32  30  26  25  19  14  14  0

Run route-3 held 244 violations at the edge pins after 20 passes; with
the pins moved none were left.

5. ECO, first try
=================

The SS pass read the extracted wires of the routed database. Before
repair, setup at SS was +19.8 ps (clk_core) and hold at SS -23.9 ps
(clk_core, 81 endpoints), -16.9 ps (clk_div4, 12) and -6.7 ps
(ring_clk, 1). The repair inserted 131 hold buffers and 262 nets were
routed again. The router stopped with DRT-1231 on
g_slot[10].descrambled_payload[5]/SE, whose net the ECO had not
touched; the retry of commit cdaec41 did not run, since the error
carries only its code. The next commit reads the pin from the router's
own log, and the ECO was started again.

6. ECO, second try
==================

On flow c32764c the SS pass repaired as before, the router stopped
with DRT-1231 on the same pin, and the retry removed the wires of that
pin's net (net2763) and routed again. The second detailed route in the
same session started from 45,026 violations after its first pass, as a
fresh route of the whole die would, and had 646 after its eighth pass.
It was stopped in its ninth pass, after about 50 minutes, to land. The
retry therefore works but costs a whole route. Clearing the wires of
such nets before the first detailed route, or retrying in a new
session, is the next change.

7. ECO, third try
=================

Flow 37db4be (14 threads) routes the ECO in a session of its own
(flow/eco_route.tcl): eco.tcl saves the repaired and legalized
database with the wires of the touched nets removed, and also those of
the signal nets of cells that abut a new or moved cell in its row. A
DRT-1231 stop lists that pin's net and starts a new session
(flow/eco_route.sh, at most five tries). Stage times from the build
logs:

============== ====== =================================================
Step           Time   Result
============== ====== =================================================
extract SS     114 s  route_ss.spef
ECO SS         203 s  131 hold buffers; 444 nets to route, 182 of them
                      on abutting cells
route SS       1883 s first try: DRT-1231 on
                      g_slot[10].descrambled_payload[5]/SE again, in
                      pass 0; second try (net2763 added): 2,484, 62,
                      44, 1, 1, 0 violations
extract FF     97 s   eco_ss_ff.spef
ECO FF         373 s  see below; 6,203 nets to route, 2,419 on
                      abutting cells
route FF       3254 s first try: DRT-1231 on
                      g_slot[10].descrambled_payload[50]/SI in pass 2;
                      second try: 10,345, 1,315, 837, 57, 7, 5, 5, 0
GDS            38 s   final.gds written with KLayout
============== ====== =================================================

Hold at FF before the FF pass, on extracted wires (ps):

========= ======== ========= ========
Group     WNS      TNS       Failing
========= ======== ========= ========
clk_core  -14.7    -349.8    45
clk_div2  -33.6    -638.8    108
clk_div4  -58.1    -4,769.5  560
ring_clk  -3.7     -6.4      2
========= ======== ========= ========

The repair reported 1,584 endpoints inside the 5 ps margin and ended
at -12.1 ps with RSZ-0064 (it could not repair all within the margin);
1,953 cells were new or changed. The worst path, from
g_slot[15].descrambled_payload[5] to crossbar_payload[964]/SI, had its
capture clock 59 ps late on the last wire: the leaf net
clknet_leaf_126_clk_div4_root_regs drives 40 registers over 72 x 24 um
from one BUFx16f, and its extracted sink slew was 187 ps at FF and
186 ps at SS. On route.odb at SS nine clock nets had a register clock
pin above 60 ps, the worst four being clk_div4 leaves 72 to 108 um
wide. The tree of the placement estimate did not show this. This led
to the clock split of run route-5.

The full sign-off run and the own checks on this final database are in
section 8.

8. Sign-off and own checks on the final database
================================================

``signoff run signoff/pcs_rx.toml -D results=build/exp_cts -j 6``
(the final database of flow 37db4be, with the configuration and
pending list of commit 1e633f6) ran every check in 3,945 s. Its
verdict was SIGNOFF FAIL: fifteen checks failed only because their
pending rows were stale (each such check passed every other item), and
ten were open or failed on the design. Results by check (build/signoff/route-4/):

=========== ======== ====================================================
Check       Result   Figure or cause
=========== ======== ====================================================
lock        pass
design      pass     14 items
bench       pass     17 items
mutants     pass
coverage    pass
size,       pass     but for the stale pending row
structure,
equiv,
placement,
macros,
grid,
routing,
antenna,
lvs,
corners,
sdc,
constrained,
exceptions,
goals
drc         pass     but for the stale pending row; the deck ran on 79
                     of the die's 392 windows; 51,817 markers in 17 rules
                     that stock blocks break too are not judged
crossings   fail     845 crossings had no entry (none were listed); with
                     the entries of commit bbba112, ``--only crossings``
                     on the same netlist passes every item
gatesim     fail     6 of 24 items; BIP_ERRORS one below the bench's
                     count after the first marker on both netlists from
                     random and all-ones starts; the RTL bench fails the
                     same way from those starts
rtl         fail     963 of 16,603 registers' next states differ from
                     the RTL; 497 RTL registers have no partner
parasitics  fail     1,160 port nets partly unannotated (SPEF node
                     mac_control[4]:90 not found)
power, ir   fail     the power run stops on the same SPEF node
slack       fail     setup met (SS +18.6, TT +239.2, FF +357.6 ps);
                     hold func SS +9.6, TT +9.0, FF -5.0 ps (2
                     endpoints); hold shift SS -198.1 ps (43
                     endpoints), output hold shift -130.9 ps
clocks      fail     clock slew 187.6 ps at TT against 60 (78 of 16,740
                     clock pins)
electrical  fail     slew over 320 ps on 5,651 pins at SS (test_mode and
                     scan_en nets unbuffered, 1.86 ns at the lane clock
                     gates' SE pins); 2 to 4 outputs over 46.08 fF
record      fail     runs/signoff.csv had no row (no --record run yet)
=========== ======== ====================================================

Own checks on the same database (THREADS=1 or 2, build logs):

=============================== =========================================
Check                           Result
=============================== =========================================
scan shift (scan-check)         SCAN SHIFT CHECK PASSED: 16 chains,
                                16,732 scan flops, 1,246 shift cycles on
                                final.v (1,062 s)
SLVT share (check-slvt)         0.73% of 103,771 logic cells, limit 25%
floorplan on the routed         17 of 18 items pass; utilization is
database                        judged on the placed database only
four-state (final netlist)      FOURSTATE PASS, 200 cycles, no unknown
                                control output
clock report (SS and FF)        first run: means of 198.0, 243.4 and
                                247.5 ps at SS and a ring_clk spread of
                                0.2 ps over 952 pins, against sign-off's
                                191 ps at ring_clk's register clock pins;
                                the script had extracted the wires
                                without handing them to the timer. Fixed
                                in commit 11d05da and run again: see
                                below
=============================== =========================================

Clock report of commit 11d05da on the final database, extracted wires
(build/pcs_rx/clock_report_ss.rpt and _ff.rpt), in ps:

========= ===== ===== ====== ======= ===== ====== ======
Clock     Pins  Mean  Least  Most    Skew  FF     FF
                SS    SS     SS      SS    mean   skew
========= ===== ===== ====== ======= ===== ====== ======
clk_core  2,799 348.6 327.5  384.3   56.8  227.1  51.6
clk_div2  3,386 404.6 376.3  471.2   94.9  265.3  82.2
clk_div4  9,603 405.6 377.6  500.4   122.8 265.7  116.9
ring_clk  952   186.7 174.1  193.5   19.4  122.9  21.5
========= ===== ===== ====== ======= ===== ====== ======

The 16 macro clock pins lie 390.2 to 434.2 ps at SS (-15.4 to +28.6
from the clk_div4 mean). Registers on port paths lie -20.2 to +35.8 ps
from clk_core's mean and -22.4 to +52.3 ps from clk_div4's at SS.
Skew at crossing register pairs is at most 124.0 ps at SS and 102.8 ps
at FF (clk_core to clk_div2); the worst crossing hold in the report is
+2.6 ps at FF (clk_div2 to clk_div4). The divided domains' most
arrivals (471.2 and 500.4 ps) are on the wide leaves of section 7.

The routed picture of the final database, supplies hidden:

.. image:: route-4/final.png

9. Second full sign-off run, with --record
==========================================

After the crossing entries and the pending list of commits bbba112 and
afb1ed9, ``signoff run signoff/pcs_rx.toml -j 10 --record`` (results in
build/pcs_rx, logs in build/signoff/pcs_rx) ran every check on the same
final database in about 3,500 s. Twenty checks passed every item:
lock, size, design, structure, bench, placement, coverage, crossings,
equiv, lvs, grid, corners, macros, mutants, drc, exceptions,
constrained, sdc, routing and goals; antenna, frozen, rebuilt, levels
and faults had nothing to judge. Open, each under its pending row with
the figures of section 8 unchanged: gatesim, rtl, power, ir,
parasitics, slack, clocks and electrical. The record check failed only
because its pending row was stale once the run wrote runs/signoff.csv
(16 figures, among them setup_slack_ns 0.018555 and hold_slack_ns
-0.1981); the row was then removed, so the verdict of the next full
run should be SIGNOFF OPEN. That run was not made this session.

The hand-off views were then written from this database (make views:
abstract LEF, netlists, SPEF from the sign-off extraction and Liberty
at SS, TT and FF, each corner in a session of its own) and checked with
make check-views: the abstract has 1,490 signal pins and the supply
straps, the SPEF files match the database, and every modelled port has
arcs at SS, TT and FF. clk_core to mac_strobe reads 413.3, 316.8 and
265.4 ps; pma_valid[0] setup -196.0, -156.3 and -135.3 ps.
