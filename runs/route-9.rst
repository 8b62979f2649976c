==========================================================
route-9: routability-driven placement and output buffers
==========================================================

1. Cause
========

Route-8's detailed route converged slowly, with most violations in a
window above the macro columns of lanes 4 and 5 where the crossbar's
nets cross (route-8.rst). Its placement log shows why the placer never
weighed that density: global placement ran with -skip_io, which turns
off both the timing-driven and the routability-driven modes. No
routability iteration appears in the log and no cell was inflated
(final placement area +0.00%). Every run since route-1 was placed that
way.

The guide map (scripts/guide_map.tcl, routing demand of the global
route guides by layer in 20 um squares) reads the hottest square of
each global route as below, mean of M2 to M5 and the M2 to M7 demand
in %. The figures are upper bounds, since a guide spans a whole
global-route cell, and serve to compare placements.

============================= ====== ======================================= ==========
Database                      Mean   M2 / M3 / M4 / M5 / M6 / M7             Squares
                                                                              over 70%
============================= ====== ======================================= ==========
route-4 global route          92.5   105 / 100 / 86 / 79 / 59 / 47           7
route-8 global route          95.6   99 / 98 / 98 / 87 / 76 / 62             9
route-9, first placement      90.5   95 / 91 / 93 / 82 / 73 / 51             6
route-9, second placement     81.8   85 / 83 / 85 / 74 / 65 / 27             6
============================= ====== ======================================= ==========

Route-4's and route-8's hottest squares lie at x = 140 to 180 um,
y = 60 to 80 um.

2. Experiments
==============

Each experiment was judged on a global route of its detailed
placement (a quick global route with the adjustments of grt.tcl,
before the clock tree) or of route-8's hold database.

=========================================== ============================== ===============================
Change                                      Database                       Result
=========================================== ============================== ===============================
More held back on the low layers (M2 0.50,  route-8 hold database          overflow 403 (M6 239, M4 101,
M3 0.40, M4 0.20, M5 to M7 0.10)                                           M2 40): the demand is local,
                                                                           a margin only moves it
Routability-driven placement, no -skip_io   detailed placement, quick GR   hottest 89.2 (94/90/92/81/72/49),
(27b9cda)                                                                  0.2% of the area inflated
Same, and a 35% density cap on x = 136 to   detailed placement, quick GR   hot window cleared, but the
184 um, y = 56 to 100 um                                                   crossbar moved west: hottest
                                                                           92.8 at x = 60 to 100 um
Routability-driven, placer sees grt.tcl's   detailed placement, quick GR   hottest 81.4 (84/83/84/75/63/25),
layer adjustments                                                          crossbar spread over
                                                                           x = 120 to 220 um
Same, target density 0.62                   detailed placement, quick GR   hottest 88.8, crossbar at
                                                                           x = 60 to 120 um; setup -36.5 ps
=========================================== ============================== ===============================

The routability mode inflates cells only as far as its own global
route finds overflow. Without the adjustments it saw the full track
capacity and found little; with the adjustments of grt.tcl it sees the
capacity that global route will have, and spreads the crossbar. A
density cap on one window only moves the crossbar, and a higher target
density packs it again. Timing-driven placement was tried first and
left out: its repair passes had run over 20 minutes without ending its
first iteration, and no run so far has had it, since -skip_io turned
it off too.

The flow now places routability-driven with the adjustments of
grt.tcl (27b9cda and 530f8c8, flow/place.tcl).

3. Output buffers
=================

1,160 of the 1,194 outputs were driven from more than 20 um away on
route-8's tree database (ring_out_frame from about 300 um), so the
models took the port wire as a plain load (run views-2). Detailed
placement now puts a BUFx2 at each switching output pin (1,178; the
16 scan outputs get theirs in the scan stage), and repair_design sizes
the wire before it.

4. First placement
==================

The first placement (flow 27b9cda, RTL e348b71, build/r9, 6 threads)
went through the tree and global route: 0 overflow, setup -7.6 ps on
one clk_core endpoint and hold +5.3 ps at SS after 8 buffers, hottest
square 90.5 on the guide map. Its tree spread clk_div4 over 85.6 ps
(clk_core 49.8, clk_div2 58.9). Its detailed route (8 threads) ended
pass 0 with 43,910 violations (route-4: 43,729, route-8: 51,252) and
was stopped in pass 1 for the second placement, whose tree and
routing demand were better.

5. Second placement to global route
===================================

The second placement (flow 0eaa36f, RTL e348b71, build/r10, 6
threads) is the closure run. Its first hold pass in shift at SS added
1,103 buffers against the limit of 1,000 and stopped the run (358
endpoints, the worst -308.2 ps at the ring handshake's synchronizer
input u_register_ring.u_config_transfer.u_request_sync.stage1_q/D,
where ring_clk's tree arrives about 110 ps before the divided clocks'
under scan_clk). That is the known cause of the pending shift hold
row, not a runaway, and the limit for that pass is now 1,500. The tree
was built again (same result) and the run went on.

The register arrivals at SS after repair, on the M4 estimate (ps):

========== ========= ======== ======== ======== ================
Clock      Registers Mean     Least    Greatest Spread (route-8)
========== ========= ======== ======== ======== ================
clk_core   2,799     350.2    337.6    359.6    22.0 (38.8)
clk_div2   3,386     401.3    389.5    417.5    28.1 (53.6)
clk_div4   9,563     398.1    381.0    418.5    37.5 (73.3)
macros     16        372.9    363.9    382.0    18.1
ring_clk   953       285.2    278.9    289.4    10.5
========== ========= ======== ======== ======== ================

clk_core needed no padding (349.9 ps after padding) and came out
0.2 ps over its 350 ps cap on the estimate after repair. The hold
buffers of each pass:

================================= ======= =======
Pass                              Added   Limit
================================= ======= =======
Tree stage, SS                    2,077   none
Functional, FF                    4,787   7,500
Functional, SS                    0       500
Shift, SS                         1,103   1,500
Shift, FF                         850     1,000
After global route, SS            0       none
================================= ======= =======

Global route ended without overflow, with 1,607,699 of demand against
route-8's 1,828,236. Setup was -16.3 ps on one clk_core endpoint and
hold +6.0 ps at SS. The guide map's hottest square is 81.8 (85 / 83 /
85 / 74 / 65 / 27 at x = 180 um, y = 80 um), six squares over 70%,
spread over x = 120 to 220 um.

::

    M2              800947        376545           47.01%             0 /  0 /  0
    M3             1123203        537378           47.84%             0 /  0 /  0
    M4              978986        342352           34.97%             0 /  0 /  0
    M5              983295        164765           16.76%             0 /  0 /  0
    M6              763654        162012           21.22%             0 /  0 /  0
    M7              776028         24647            3.18%             0 /  0 /  0
    Total          5426113       1607699           29.63%             0 /  0 /  0

6. Detailed route
=================

Detailed route (14 threads) ended clean after pass 16, in 4,807 s with
fill, at a peak of 19.2 GB. The violation counts after each pass:

======== ======== ======== ========
Pass     route-4  route-8  route-9
======== ======== ======== ========
0        43,729   51,252   41,704
1        12,847   21,958   10,792
2        12,844   25,130   9,819
3        1,466    9,580    1,130
4        230      5,818    388
5        98       4,100    194
6        32       3,074    142
7        30       2,619    115
8        26       2,070    103
9        25       1,632    87
10       19       1,029    36
11       14       742      36
12       14       605      6
13       0        stopped  5
14                         5
15                         5
16                         0
======== ======== ======== ========

After pass 8 all 103 violations lay in one spot, x = 131 to 136 um and
y = 89.5 to 104 um: the clk_div4 tree's delay chain (five BUFx16f
stacked along x = 136 um) among 240 of the crossbar's OAI22 cells. The
crossbar itself no longer held any.

.. image:: route-9/units.png

The SS ECO database by unit (make unit-image, without wires): the crossbar (pink) spreads along the north band, the deskew
control (teal) under it, and the output buffers form the cream band
along the north edge. The colours are those of the README's picture.

7. ECO
======

The ECO stage's SS pass read the extracted SS wires of the routed
database: setup -29.2 ps on 3 clk_core endpoints and hold +4.4 ps at
SS. repair_design found 413 slew violations and inserted 551 buffers
in them, setup repair resized 2 cells (+20.0 ps), and hold repair
added 12 buffers. With the abutting cells' nets, 1,977 nets were
destroyed for routing again (eco_ss 431 s).

The first two SS passes (flow 0eaa36f and a523325) were stopped: the
incremental global route, started on the routed database, spent over
20 minutes in its maze router after the repair, with and without
grt.tcl's layers and adjustments. The stage now routes the touched
nets' guides by a full global route and gives every untouched net its
old guides back (103,141 nets, 984,161 guides; flow 4d0398f).

The ECO route then stopped twice in its pass 2 on a pin without access
point (DRT-1231: u_descrambler_history.port_history[5][39]/SI, then
g_lane[5].u_lane.pairing.odd_payload[45]/SE), each time after about 20
minutes, and eco_route.sh started it again with that pin's net
destroyed too. Passes 0 and 1 gave 24,761 and 1,849 violations in the
first try, 24,753 and 1,856 in the second. The third try ended clean:
24,789 / 1,855 / 932 / 53 / 19 / 18 / 18 / 0 after passes 0 to 7. The
SS pass's route took 5,420 s in all, two thirds of it in the stopped
tries.

The FF pass was not run in this session. The make was stopped after
the SS route, and the SS pass's database (eco_ss.odb, .def, .v) was
judged in a folder of its own (build/r10ss) as the final database:
GDS by flow/gds.py, the whole sign-off run and the own checks, listed
in section 8. It is not the database that make eco writes, since that
adds the FF pass.

8. Sign-off of the SS pass's database
=====================================

`signoff run signoff/pcs_rx.toml -D results=build/r10ss -j 10 --out
build/signoff/r10ss` on the SS pass's database (2,708 s at the longest
check) ended:

::

    OPEN  electrical   6 of 13 items passed, 1270 s
    OPEN  slack        42 of 48 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  ir           2 of 2 items passed, 1956 s
    OPEN  clocks       14 of 16 items passed, 2184 s
    PASS  routing      6 of 6 items passed, 2708 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL pcs_rx (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants,
gatesim (24 of 24), size, equiv, rtl (the final netlist against the
RTL), structure, crossings, placement, macros, grid, lvs, corners,
parasitics, power, sdc, constrained, exceptions, goals. The misses:

======================= ============================================ ==========================
Item                    route-9 (SS pass's database)                 route-4 (final database)
======================= ============================================ ==========================
setup                   +16.9 (SS), +305.3 (TT), +373.1 ps (FF)      +18.6 ps (SS)
hold func SS            +11.8 ps                                     +9.6 ps
hold func TT            -0.3 ps, 1 endpoint (a scan input)           +9.0 ps
hold func FF            -14.6 ps, 366 endpoints, 1.53 ns in all      -5.0 ps, 2 endpoints
hold shift SS           +11.8 ps                                     -198.1 ps, 43 endpoints
hold shift FF           -14.6 ps, 366 endpoints                      met
output hold shift       -29.8 ps FF, -10.1 ps TT (ring_out_data,     -130.9 ps
                        15 and 10 endpoints)
clock slew at TT        83.9 ps, 42 of 16,701 clock pins over 60     187.6 ps, 78 pins
signal slew             536 pins over 320 ps at SS, 76 at TT, 49 at  5,651 at SS, worst
                        FF; worst 1.118 ns on the ring clock mux     1.86 ns
                        clone's B2 and 1.112 ns on lane 7's
                        clk_div4 gate SE (test_mode and scan_en)
port buffers            ring_rst_n meets logic without a buffer      not judged then
capacitance             none over                                    2 to 4 outputs over
record                  runs/signoff.csv holds route-4's figures     n/a
                        (hold -0.1981, wire length, excepted
                        endpoints) and no power_mw
======================= ============================================ ==========================

The FF hold misses are those the ECO stage's FF pass is there to
repair, and it was not run (section 7). Power is 64.52 mW at TT and the
IR drop 1.10% of VDD (7.68 mV), 104,080 placed cells, 14,673.6 um2 of
cell area, 50.2% utilization and 967,242 um of wire.

The own checks on the same database (make -o on its files, 2 threads
each, VIEWS_SIGNOFF pointed away from the sign-off run):

==================================== ===================================================
Check                                Result
==================================== ===================================================
clock report, SS                     FAIL, 2 misses (crossing skew); windows, domain skew
                                     and port registers met (below). FF not reached,
                                     since the recipe stops at the SS miss.
crossing report                      FAIL on skew at SS (+93.6 clk_core to clk_div2,
                                     -94.2 ps clk_div4 to clk_core); at FF every pair
                                     within 80 ps (-70.3 to +73.2)
crossing report on a bad SDC         fails as it must
scan shift                           PASS, 16 chains, 16,693 flops, 1,244 shift cycles
floorplan on the routed database     PASS, 17 of 18 items, 1 not checked
SLVT share                           PASS, 0.93% of 104,080 logic cells
four-state simulation, final netlist PASS
hand-off views (check-views)         PASS: abstract pins match the layout (0 differ),
                                     keep-out free on all 13 layers, SPEF match, and
                                     every arc of the SS, TT and FF models within 0.4 ps
                                     of flat timing (views-2 on route-4: 20 output arcs
                                     up to 19.4 ps early, before the output buffers)
divided clock bench, final netlist   FAIL at elaboration, then PASS after 3c0c548 (the
                                     phase flop keeps its RTL name now): 134 clk_div2 and
                                     90 clk_div4 edges after 17 resets
==================================== ===================================================

Clock report at SS on extracted wires (ps):

========== ======= ======= ======== ======== ======= ============
Clock      Pins    Mean    Least    Greatest Skew    Window
========== ======= ======= ======== ======== ======= ============
clk_core   2,799   332.9   319.3    352.2    32.9    325-350
clk_div2   3,386   395.6   377.2    415.8    38.6    395-420
clk_div4   9,563   397.9   368.8    427.8    59.1    395-420
ring_clk   953     273.1   264.9    279.8    15.0
========== ======= ======= ======== ======== ======= ============

Port registers lie within -13.4 to +14.9 ps of their clock's mean
(route-4: up to +52.3). The macros' clock pins arrive 24.7 to 43.3 ps
before the clk_div4 registers' mean. The crossing pairs' skew at SS:

============ ============ ======= ======== ========
From         To           Pairs   Least    Greatest
============ ============ ======= ======== ========
clk_core     clk_div2     565     +34.6    +93.6
clk_core     clk_div4     138     +35.1    +75.7
clk_div2     clk_div4     1,355   -26.0    +26.1
clk_div4     clk_core     464     -94.2    -52.3
clk_div4     clk_div2     1,474   -28.9    +10.4
============ ============ ======= ======== ========

The two misses come from the family offset: clk_core's extracted mean
(332.9 ps) lies 17.3 ps below its estimate after the tree (350.2),
while the divided clocks' lie within 6 ps of theirs, so the offset
grew from 48 to 63 ps. With clk_core at the top of its window the
greatest pair would fall by about 17 ps, to the limit.
