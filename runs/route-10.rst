==========================================================
route-10: clock tree, electrical and hold ECO on route-9
==========================================================

1. Start
========

Route-10 takes route-9's routed database (RTL e348b71, flow 0eaa36f,
build/r10/route.odb, linked into build/r11 with its stamps) through the
ECO stage of the commits below, with ``make FLOW_RESULTS=build/r11
THREADS=12 -o build/r11/route.odb eco``. The ``-o`` keeps make from
building route.odb again: since 0eaa36f the flow upstream of the ECO
changed only in the divided clocks' window floor (flow/clocks.tcl, 395
to 385 ps), which the tree step reads only to stop a run whose padded
mean lies outside; route-9's means lay inside both (section 5 of
route-9.rst). Every other stage file hashes as route-9's stamps.

Route-9's sign-off (its SS ECO database, route-9.rst section 8) left
these misses, each with the cause that the ECO now answers:

======================= ================================ ====================================
Miss                    Figure (route-9)                 Cause
======================= ================================ ====================================
slack                   hold -14.6 ps at FF on 366       the FF pass was not run; the ECO
                        endpoints; output hold in shift  repaired hold in the functional
                        -29.8 ps at FF, -10.1 at TT      mode only
                        (ring_out_data)
electrical              536 pins over 320 ps of slew at  func.sdc holds scan_en and test_mode
                        SS, worst 1.118 ns on the clock  constant, and the ECO's
                        multiplexer's select and the     repair_design leaves constant nets
                        lane gates' SE                   alone; the tree builder's cloned
                                                         gates hang on the test_mode net
port_buffers            ring_rst_n reaches two RESETN    no buffer at the pin
                        pins directly
clocks                  clock slew 83.9 ps at TT on 42   leaves that feed a buffer besides
                        pins                             registers are not split by the tree
                                                         step (83.9 ps), leaves over 50 um,
                                                         the root gates on the clock
                                                         multiplexer's 38 um net (78 ps)
crossing_skew           94.2 ps at SS (clk_div4 to       clk_core 17.3 ps under its estimate
                        clk_core), 93.6 (clk_core to     while the divided clocks kept theirs;
                        clk_div2)                        the far lanes' divided gates on
                                                         longer trunks
======================= ================================ ====================================

2. Clock tree on extracted wires
================================

The clock step (flow/eco_clocks.tcl, called at the start of the SS pass)
measures on route-9's extracted SS wires before it changes anything.
The register means were 325.8, 389.4 and 393.6 ps for clk_core,
clk_div2 and clk_div4 (spreads 35.4, 36.8, 61.0 ps). Route-9's sign-off
read them 7.1, 6.2 and 4.3 ps higher on its SS ECO database, where the
ECO had routed the clk_core input again beside a new neighbour of the
clock multiplexer: the clock reached the multiplexer at 25.3 ps instead
of 20.4 ps. The ECO now leaves the clock inputs' wires alone.

Three tries of the step stopped before their route:

======== ========================================= =====================================
Try      What it did                               Why it stopped
======== ========================================= =====================================
1        pads sized on the arrival at the gate's   lanes 1 and 7 read as padded after
         output, read after each insertion and     one stage and got 6.4 and 9.2 ps of
         each swap of drive (13a46a6)              18.5 and 21.3 wanted; stopped by hand
2        drives tried from the largest down        every stage kept BUFx16f: a swap of
         (15e2ac3)                                 drive by odb's swapMaster did not
                                                   reach the timer, and the arrival at
                                                   the gate still lost the wire of the
                                                   net the pad was put on; clk_core's
                                                   mean read 351.8 ps, over its cap
3        offsets and means taken before any        the divided clocks' pads added
         change, pads judged by their own delay,   14.8 ps each where 8.6 and 4.4 ps
         sized through the timer (replace_cell)    were wanted (the least a pad adds),
                                                   and the lane pads then needed
                                                   would put clk_core at 357.0 ps
======== ========================================= =====================================

Two measurements on route-9's routed database explain tries 1 and 2.
A BUFx4 pad put before lane 1's clk_core gate has an own delay of 26.3
ps at SS, but moved the gate's output by 16.5 ps in the timer, since
the net it was put on lost its extracted wires until the ECO's route.
Swapping the pad's cell by odb left the arrival at 275.99 ps for every
drive; replace_cell read 19.3 (BUFx16f) to 26.3 ps (BUFx4).

After try 3 the divided clocks' window floor was lowered from 395 to
385 ps (084cb92, plan section 5.4, review row C8): at 395 ps the
families had to stay at least 45 ps apart, and the lanes' worst offsets
of 70 to 97 ps could then not all come to 70 ps under clk_core's cap.
The fourth try (commit 084cb92) padded neither divided clock (means
389.4 and 393.6 ps, above the floor) and padded the lanes' clk_core
gates as below. Offsets are divided arrival minus clk_core's at the
pairs of the worst setup and hold path to every crossing endpoint, in
ps at SS, by the lane of the clk_core register; the expected figures
subtract the pads' own delay.

====== ====== =============== ======================= ===============
Lane   Pairs  Before          Pads                    Expected
====== ====== =============== ======================= ===============
0      254    34.5 to 70.3    none                    34.5 to 70.3
1      254    41.2 to 80.6    BUFx6f, 17.1            24.1 to 63.5
2      254    53.4 to 79.6    BUFx6f, 16.8            36.6 to 62.8
3      254    39.6 to 81.2    BUFx6f, 16.4            23.3 to 64.8
4      254    34.4 to 87.8    BUFx6f on 2 gates, 17.5 16.9 to 70.3
5      254    53.4 to 90.1    BUFx5 on 2 gates, 20.0  33.4 to 70.1
6      256    49.3 to 96.9    BUFx4 on 2 gates, 26.5  22.7 to 70.4
7      274    50.9 to 83.5    BUFx6f on 2 gates, 17.0 33.9 to 66.4
other  24     34.4 to 57.8    none                    34.4 to 57.8
====== ====== =============== ======================= ===============

Lanes 4 to 7 have two clk_core gates each, since the tree builder cloned
their gates. The expected clk_core mean is 342.1 ps (325.8 + 16.4).
Eight leaves had register clock pins over 55 ps of slew at SS and were
split in two:

========================================== ========= ============ ==========
Leaf                                       Registers Box (um)     Worst slew
========================================== ========= ============ ==========
clknet_leaf_136_clk_div4_root_regs         38        65.8 x 27.3  88.1
clknet_leaf_8 of lane 0's clk_core         40        24.6 x 13.0  70.6
clknet_leaf_148_clk_div4_root_regs         40        36.5 x 13.0  67.5
clknet_leaf_0 of lane 6's deskew clk_div4  31        17.8 x 74.2  65.4
clknet_leaf_11 of lane 5's deskew clk_div4 33        65.3 x 15.9  60.1
clknet_leaf_2 of lane 0's bip clk_div2     40        7.6 x 11.1   58.7
clknet_leaf_1 of lane 0's clk_core         40        6.8 x 9.2    58.2
clknet_leaf_0 of lane 0's bip clk_div2     40        9.7 x 9.2    58.0
========================================== ========= ============ ==========

The first leaf also feeds a buffer, so the tree step had left it whole.
The two root gates, on the clock multiplexer's 38 um net (109 ps at SS,
78 ps at TT), are not mended: a root buffer beside the multiplexer
moves all three clocks by an amount that the timer cannot read until
its net is routed (tries 1 and 2 had one), and it was left out from try 3 on.

3. SS pass
==========

Before the pass, on route-9's extracted SS wires: setup -29.2 ps on 3
clk_core endpoints, hold +4.4 ps. ring_rst_n got a BUFx2 at its pin
(rst_n already met a hold buffer there). With scan_en and test_mode
freed of their case analysis, repair_design repaired 415 nets with 555
buffers and 25 resized cells; the test_mode net now reaches the lane
gates' SE pins and the clock multiplexers' selects through wire
buffers of its own (net12538 on a BUFx3 for 12 of them). Setup repair
resized 2 cells (+20.0 ps at SS), hold repair added 55 buffers. 2,218
nets were routed again, 1,068 of them on abutting cells (eco_ss 379 s).

The route ended clean in its first try, 1,902 s at 12 threads, after
passes of 24,803, 2,074, 1,012, 51, 2, 2 and 0 violations (route-9's SS
ECO route: three tries, 5,420 s).

The crossing pairs of the SS pass's database, on its own SS extraction
(an analysis session, not the crossing report), by the lane of the
clk_core register, in ps:

====== ====== ============== ==============
Lane   Pairs  Expected       Measured
====== ====== ============== ==============
0      286    34.5 to 70.3   31.8 to 70.7
1      286    24.1 to 63.5   23.7 to 63.1
2      286    36.6 to 62.8   37.2 to 62.3
3      286    23.3 to 64.8   21.9 to 64.1
4      286    16.9 to 70.3   21.5 to 74.7
5      286    33.4 to 70.1   35.0 to 85.1
6      288    22.7 to 70.4   29.8 to 93.3
7      306    33.9 to 66.4   37.5 to 71.8
====== ====== ============== ==============

Lanes 0 to 3 and 7 came within 1.4 ps of the expected worst. Lanes 5
and 6 did not: every pair over 80 ps starts at
u_lane_enable_control.reset_q[5] or reset_q[6], clk_div4 registers of
the split leaf clknet_leaf_136_clk_div4_root_regs, whose clock arrived
at 434.2 and 435.6 ps against 421.8 and 417.6 ps in route-9. The split
put the new half's buffer at the centre of its registers and fed it
from the driver's input net, and the wire to it, which the timer could
not see before the route, made that half later. The clock step's split
must be judged on routed wires, as the pads are.

4. FF passes
============

The FF extraction of the SS pass's database (126 s) read setup met at
FF and hold at -4.1 ps (clk_core, 17 endpoints), -9.2 ps (clk_div2,
35) and -42.4 ps (clk_div4, 416), 2,468 endpoints under the 10 ps
margin, the worst g_lane[5].u_lane.pairing.odd_payload[30]/SI. Route-9
had -14.6 ps at FF on 366 endpoints before its FF pass. The functional
hold repair added 3,109 buffers and ended at -6.1 ps on that scan
input, which it could not mend further within the setup margin; 10,176
nets were routed again, 4,055 on abutting cells (eco_ff 514 s).

This is the diagnosis that finding 5 of the closure asks for: the
clk_div4 leaves that the clock step split moved their registers later
by up to 18 ps once routed (section 3), so paths into them lost hold at
FF. The hold repair is the wrong place to mend it; the split must be
placed and judged on routed wires.

The new shift pass (FLOW_MODE=shift, on the functional pass's database
before its route, with the FF wires of the SS pass) read hold -11.6 ps
on 14 scan_clk endpoints, the worst ring_out_data[2], found 81
endpoints under the margin and added 94 buffers (eco_ff_shift 197 s,
362 nets).

5. FF route
===========

The FF route of 10,395 nets stopped four times on DRT-1231, each in
its second pass (tries 2 to 4) or its first (try 1), each on another
pin: u_lane_crossbar.crossbar_payload[702]/SE, u_descrambler_history.
port_history[5][39]/SI (the same pin stopped route-9's SS ECO route),
u_register_ring.u_status_transfer.snapshot_q[343]/SI and
u_deskew_control.odd_read_address[31]/D. Tries 2 to 4 read the same
counts (14,192 and 972 violations) before their stop, so each stop is
the first pin of that kind in the router's order, not a random one. The
fifth try ended clean after passes of 14,192, 966, 532, 7 and 0
violations. eco_route_ff took 5,960 s at 12 threads, about 4,600 s of it in
the four stopped tries and 22 minutes in the fifth. Both the full route's and the ECO's pin access
covered every instance (about 3,800 pins and 430 unique patterns), so
the stops do not come from pins left without access analysis.

6. Sign-off
===========

``signoff run signoff/pcs_rx.toml -D results=build/r11 -j 6 --record
--out build/signoff/r11`` on the final database (GDS by make gds) gave
SIGNOFF FAIL: 25 checks pass, slack, clocks and electrical are open
under their pending rows, and record failed only because its pending
row named nothing that failed any more; the row is removed and
runs/signoff.csv is the one this run wrote. Excerpt:

::

    PASS  bench        17 of 17 items passed, 585 s
    PASS  lvs          7 of 7 items passed, 880 s
    OPEN  electrical   7 of 13 items passed, 1077 s
    OPEN  slack        44 of 48 items passed, 1082 s
    PASS  rtl          6 of 6 items passed, 1275 s
    PASS  ir           2 of 2 items passed, 1669 s
    PASS  gatesim      24 of 24 items passed, 1772 s
    OPEN  clocks       14 of 16 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 2364 s
    PASS  routing      6 of 6 items passed, 2420 s
    PASS  mutants      2 of 2 items passed, 2493 s
    FAIL  record       0 of 1 items passed, 0 s
      pending/* fail nothing fails under the pending row pcs_rx:record: remove the row

================================ ======================== ========================
Figure                           route-9 (SS pass)        route-10 (final)
================================ ======================== ========================
Setup, func SS                   +16.9 ps                 +15.7 ps
Hold, func SS / TT / FF          +11.8 / -0.3 / -14.6 ps  +26.4 / +15.7 / +6.1 ps
Hold, shift SS / TT / FF         +11.8 / -0.3 / -14.6 ps  -9.9 / -38.0 / -54.9 ps
                                                          (output hold, scan_out[6];
                                                          -28.9 ps at FF on 35 ring
                                                          handshake endpoints)
Output hold, shift FF            -29.8 ps (ring_out_data) -54.9 ps (scan_out[6])
Clock slew at TT                 83.9 ps, 42 pins         66.7 ps, 12 pins
Slew over 320 ps at SS           536 pins, 1.118 ns       514 pins, 0.573 ns
Port buffers                     ring_rst_n unbuffered    pass
Placed cells                     104,080                  107,350
Power at TT                      64.52 mW                 64.81 mW
IR drop                          1.10%                    1.10% (7.68 mV)
DRC, LVS, routing, rtl, gatesim  pass                     pass
================================ ======================== ========================

The test_mode and scan_en nets now meet the slew limit. The 514 pins
left are on crossbar nets such as _047601_, one BUFx2_L driving ten
OAI22 inputs over 64 x 40 um, whose 0.573 ns the flow's timer reads
too on the final database; the SS pass's repair_design reported no
violation left, so why it passed these nets over is not found yet.
The shift pass at FF mended ring_out_data on the SS pass's wires, but
scan_out[6] and the ring handshake came out short after the FF route,
which moved 10,176 nets after that pass had timed them.

.. image:: route-10/units.png

Route-10's final database by unit (make unit-image, without wires), in
the colours of the README's picture: the pads, split leaf buffers and
hold buffers of the ECO sit among the cells of their lanes and units.

7. Own checks
=============

``make FLOW_RESULTS=build/r11 -o build/r11/route.odb THREADS=4 -k views
scan-check clock-report crossing-report crossing-report-test
check-views check-floorplan-routed check-slvt check-fourstate
check-fourstate-final check-divclk-netlist``:

::

    SCAN SHIFT CHECK PASSED: 16 chains, 16693 scan flops, 1244 shift cycles on build/r11/final.v
    CLOCK REPORT FAIL at SS: 2 misses
    FAIL: skew clk_core to clk_div4 reaches +84.9 ps at SS, over 80 ps; skew clk_div4 to clk_core reaches -92.8 ps at SS, over 80 ps; skew clk_core to clk_div4 reaches +86.2 ps at FF, over 80 ps
    timing models: every modelled port has its arcs, within 5.0 ps of flat timing (worst 0.4 ps)
    FLOORPLAN CHECK PASSED: 17 of 18 items, 1 not checked on this database
    SLVT SHARE PASSED: 0.91% of 107350 logic cells, limit 25.0%
    FOURSTATE PASS: 400 cycles checked
    FOURSTATE PASS: 200 cycles checked
    DIVCLK PASS: 134 clk_div2 and 90 clk_div4 edges checked after 17 resets

The crossing report's bad-input test passed (the report fails on the
cut SDC). The clock report at SS (extracted wires):

========= ===== ====== ====== ======== ====== ========
Clock     Pins  Mean   Least  Greatest Skew   Window
========= ===== ====== ====== ======== ====== ========
clk_core  2,799 344.5  329.9  362.5    32.6   325-350
clk_div2  3,386 393.0  374.0  413.6    39.6   385-420
clk_div4  9,563 397.7  366.5  444.5    77.9   385-420
ring_clk  953   272.1  262.8  278.8    16.0   none
========= ===== ====== ====== ======== ====== ========

Every mean lies in its window and every domain's skew under 80 ps,
clk_div4's at 77.9 (route-9: 59.1), widened by the split leaves. Port
registers lie within -14.4 and +13.6 ps of their clock's mean. The
crossing pairs, from the crossing report (doc/crossing_report.rst):

======== ======== ========= ========= ==================
From     To       SS        FF        route-9 SS / FF
======== ======== ========= ========= ==================
clk_core clk_div2 +71.9     +56.1     +93.6 / +66.7
clk_core clk_div4 +84.9     +86.2     +75.7 / +73.2
clk_div4 clk_core -92.8     -78.9     -94.2 / -70.3
clk_div2 clk_div4 +47.8     +64.7     +26.1 / +40.5
clk_div4 clk_div2 -44.9     -46.5     -28.2 / -28.9
======== ======== ========= ========= ==================

The lane pads mended the clk_core to clk_div2 pairs (93.6 to 71.9 ps).
The clk_div4 pairs got worse where the split leaves moved clk_div4
registers: the divided clocks' pairs among themselves widened too.

8. Open and next
================

- The clock step must judge its leaf splits on routed wires: split,
  route the clock nets, extract, then pad the lanes and the divided
  clocks on what was measured, in a stage of its own before the timing
  ECO. Tries 1 to 3 showed that a cell put on an extracted net cannot
  be judged in the same session.
- The ECO's FF pass must be followed by a check of shift hold and SS
  slew on the wires that its route made; here both were judged before
  the 10,176 nets of the FF route moved.
- The crossbar nets that repair_design passed over (514 pins).
- DRT-1231 stops: four in the FF route (77 minutes), the same pin of
  u_descrambler_history as in route-9.
- The 12 clock pins over 60 ps at TT (worst
  u_deskew_control.even_read_address[43]/CLK), not yet traced to their
  leaves, and the two root gates on the clock multiplexer's 38 um net.
- Repeated code found by the duplicates tool in this round's change:
  the path walk of eco_lane_offsets (flow/eco_clocks.tcl) has the shape
  of the pair walk of scripts/crossing_report.tcl, and the reset input
  buffer of flow/eco.tcl places its buffer at the pin as the output
  buffers of flow/dplace.tcl do. Each wants one shared procedure; the
  change touches stage stamps, so it waits for the next full run.
