==========================================================
route-12: trim pass at SS and settle pass at FF on route-11
==========================================================

1. Start
========

Route-12 takes route-11's final database (the shift pass's routed
database, build/r12/final.odb, linked into build/r13 as eco_shift.odb
with route-11's stamps) through two new ECO passes: a trim pass at SS
and a settle pass at FF (plan section 5.2, review row C10), with
``make FLOW_RESULTS=build/r13 THREADS=12 -o build/r13/eco_shift.odb
eco``. Upstream of the trim pass the database is route-11's (RTL
e348b71, flow 0eaa36f to 6fb8047). Route-11's record (section 8) named
the causes that this run answers:

========================= ============================================= ==============================================
Miss in route-11          Cause                                         Change
========================= ============================================= ==============================================
slew over 320 ps on 99    crossbar nets repaired by the slow pass, then a trim pass after the shift pass repeats the
pins at SS                lengthened by the FF passes' routes           electrical repair on the final wires
setup -6.4 ps at SS       lane 4's bad_header_count[14], repaired by    the trim pass repeats the setup repair
                          the slow pass before its pads' nets had wires
crossing skew +83.7 ps    u_clock_reset.div4_level_q, a clk_core        the trim pass pads clk_core registers outside
at SS                     register outside the lanes' gates, not padded the lanes against their own pairs
domain skew, clk_div4,    lane 5's status counters 150 um from their    a repeater ahead of far clock inputs over
86.9 ps at SS             clk_div4 tree; the branch to them reached     150 ps of slew
                          the leaf drivers with 273 ps of slew
port register -28.3 ps    mac_strobe's register early against           the trim pass pads clk_core port registers
                          clk_core's mean                               more than 20 ps before the mean
========================= ============================================= ==============================================

The trim pass's code is commit 5569fe7 for the first try and e1bace1
for the second; the settle pass ran at e1bace1.

2. Trim pass, first try (5569fe7)
=================================

On the shift pass's extracted SS wires (extract 125 s, eco_trim 317 s)
the pass read setup -6.4 ps on one endpoint and these crossing offsets
(divided arrival minus clk_core's, ps):

================= ===== ==============
Registers         Pairs Offsets
================= ===== ==============
outside the lanes 24    57.4 to 83.7
lane 0            254   31.3 to 67.1
lane 1            254   30.7 to 71.1
lane 2            254   50.2 to 71.2
lane 3            254   18.2 to 60.5
lane 4            254   12.2 to 79.0
lane 5            254   12.0 to 67.4
lane 6            256   23.4 to 77.2
lane 7            274   32.8 to 75.8
================= ===== ==============

It padded three clk_core registers by 13.0 to 13.3 ps (one BUFx6f each,
the shortest pad of the kit's clock cells): div4_level_q (13.7 ps
wanted), the core reset synchronizer's stage2_q (9.0) and the
mac_strobe register (8.3, from -28.3 ps of the mean). 33 input port
registers of lane 5 lie 21.5 to 26.9 ps after clk_core's mean; a pad
cannot bring them forward, and they are not mended. Repeaters went on
four clock nets, every clock buffer input over 100 ps of slew:

=============================================== ===== ========== ========
Net                                             Loads Worst slew Distance
=============================================== ===== ========== ========
clknet_1_0_0 of lane 5's deskew clk_div4        5     293.4 ps   70.5 um
net3152 (scan_clk ahead of the multiplexers)    1     263.7 ps   117.7 um
clknet_1_1_0 of lane 5's deskew clk_div4        7     129.2 ps   85.4 um
clknet_4_14_0_clk_div4_root_regs                5     119.6 ps   43.6 um
=============================================== ===== ========== ========

The electrical repair, 20% under the limit, found 111 nets and inserted
112 buffers; the setup repair swapped one cell's threshold (lane 4's
bad_header_count[14] to +15.2 ps); the hold repair at SS added 34
buffers. 682 nets were routed again (376 on abutting cells); the route
stopped once on DRT-1231 at u_register_ring.u_status_transfer.
hold_q[469]/SE and ended clean in its second try (2,459 s).

On the FF extraction of that database the settle pass read hold at
-38.7 ps on 185 clk_div4 endpoints and added 697 buffers, over its limit
of 500, and the run stopped. An analysis session in the shift mode at
FF on the same wires read the same -38.7 ps; its worst path,
u_deskew_control.odd_read_address[30] to lane 5's
odd_headers[27][1]/SI, shows the cause: the repeater of lane 5's
branch took five of its six loads, four of them leaf drivers beside
the driver, and sat 35 um from them, so that lane 5's other leaves came
later (delaybuf_26 at 61.6 ps at FF) and the clk_div4 root registers
that launch into them had too little hold. The repeater rule became
(e1bace1): inputs over 50 um from their driver with over 150 ps of slew
at SS, in the trees below the clock roots only, the nearer inputs left
on the driver.

3. Trim pass, second try (e1bace1)
==================================

The same measurements and pads as the first try; one repeater, on
lane 5's clknet_1_0_0, ahead of 2 of its 6 loads (the split leaf's
driver and its new buffer, 141.9 um from the driver, 293.4 ps). The
electrical repair found 112 nets (112 buffers, 8 resized), the setup
repair the same one swap (+15.2 ps), the hold repair at SS 35 buffers
(eco_trim 280 s). 675 nets were routed again; the route stopped once on
the same pin, hold_q[469]/SE, and ended clean in its second try
(2,259 s).

4. Settle pass
==============

On the trim pass's FF extraction (101 s) the settle pass read hold at
-11.5 ps on one clk_div4 endpoint (g_lane[7].u_lane.marker_lock to
g_lane[4].u_deskew_buffer.odd_read_enable) and 155 endpoints under the
10 ps margin, and added 156 hold buffers (limit 500). An analysis
session in the shift mode at FF on the same wires read the same
endpoint as the only one under 0.

The route of 634 nets ended clean in one try (1,056 s); the database is
build/r13/eco_settle.odb (it was written as final.odb by the flow of
e1bace1 and renamed when the electrical pass was added).

5. Electrical pass
==================

An analysis session on the settle pass's routed database, with its own
SS extraction, read setup +8.2 ps and hold +28.8 ps at SS, and 34 pins
over the slew limit of 320 ps at SS, the worst 437.5 ps on _096096_/B1.
Its net _043032_ (a crossbar net of eight loads) had 23.7 fF of wire on
the shift pass's routed wires, after the trim's electrical repair read
it under its margin, and 46.1 fF after the trim and settle routes: the
repair of a pass holds only until a later route moves the net. The
electrical repair therefore came last as well (fdd663c), in a pass
that routes only the nets it changes, without the neighbours of its
cells, and ``make FLOW_RESULTS=build/r13 THREADS=12 -o
build/r13/eco_shift.odb -o build/r13/eco_trim.odb -o
build/r13/eco_settle.odb eco`` ran it (extract 95 s, eco_electrical
223 s): 42 nets found over the margin, 21 buffers inserted and 4 cells
resized; 46 nets routed again, clean in one try (1,138 s).

An analysis session on the final database, with its own SS extraction,
read setup +7.8 ps and hold +28.8 ps at SS and 5 pins still over the
slew limit, from 323.0 to 342.2 ps, on two nets: net13064 (a BUFx4f
repeater, wire13068, driving six OAI22 inputs about 56 um away, 35.0 fF
of wire before the pass and 35.2 fF after; three pins) and _045132_
(28.8 fF before, 34.6 fF after, routed again as the net of a resized
cell; two pins). net13064 read 339.1 ps at the settle database, over the
margin, and the pass's repair_design left it as it was.

repair_design was run again on the final database in analysis
sessions. It warns EST-0027 (no estimated parasitics, wire load models)
and judges nets on that estimate, not on the extracted wires that the
same session's timer reads: it found 23 nets, buffered _045132_'s, and
left net13064 at 342 ps (138 ps at its driver). With the detailed-route
parasitics source (est::set_parasitics_src detailed_routing) it stopped
on a segmentation fault in the global router's pin positions, and
after a global route in the session on RSZ-0074 (no global route tree
for _034222_).

6. Sign-off
===========

``signoff run signoff/pcs_rx.toml -D results=build/r13 -j 6 --record
--out build/signoff/r13`` on the final database (GDS by make gds), with
the slack row removed from signoff/pending after the analysis above,
gave SIGNOFF OPEN: 27 checks pass, electrical is open under its pending
row, and runs/signoff.csv is the one this run wrote. Excerpt:

::

    PASS  rtl          6 of 6 items passed, 1312 s
    PASS  power        5 of 5 items passed, 1502 s
    OPEN  electrical   9 of 13 items passed, 1529 s
            fail slew/func/SS: 5 pins over; worst _097341_/A2 0.3421 ns (at most 0.32), _096617_/A2 0.3419 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst _097341_/A2 0.3214 ns (at most 0.32), _096617_/A2 0.3212 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 1540 s
    PASS  gatesim      24 of 24 items passed, 1796 s
    PASS  ir           2 of 2 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 2234 s
    PASS  mutants      2 of 2 items passed, 2351 s
    PASS  clocks       16 of 16 items passed, 2435 s
    PASS  routing      6 of 6 items passed, 2927 s
    SIGNOFF OPEN pcs_rx (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================== ========================
Figure                           route-11 (final)         route-12 (final)
================================ ======================== ========================
Setup, func SS / TT / FF         -6.4 / +290.8 / +366.4   +7.8 / +298.4 / +366.6 ps
Hold, func SS / TT / FF          +29.3 / +17.1 / +9.7 ps  +28.8 / +16.7 / +9.9 ps
Hold, shift FF                   +9.7 ps                  +9.3 ps
Output hold, shift FF            +9.2 ps (scan_out[7])    +8.9 ps (scan_out[7])
Clock slew at TT                 52.1 ps, none over       52.0 ps, none over
Slew over 320 ps, SS / TT / FF   99 / 13 / 7 pins         5 / 2 / 0 pins
Worst slew at SS                 0.427 ns                 0.342 ns
clk_core port registers (sign-   +26.9 ps of the mean     +27.2 ps of the mean
off, at most 50 ps at SS)
Power at TT                      64.91 mW                 64.95 mW
IR drop VDD / VSS                1.10% / 1.02%            1.10% / 1.02%
DRC, LVS, routing, rtl, gatesim  pass                     pass
================================ ======================== ========================

The worst hold at FF is lane 2's bad_header_count[15] to the status
transfer's hold_q[315]/SI (+9.9 ps), a path of the lane counters that
the repeater made earlier and the settle pass mended.

.. image:: route-12/units.png

Route-12's final database by unit (make unit-image, without wires).

7. Own checks
=============

``make FLOW_RESULTS=build/r13 -o build/r13/eco_shift.odb -o
build/r13/eco_trim.odb -o build/r13/eco_settle.odb -o build/r13/final.odb
THREADS=3 -k views scan-check clock-report crossing-report
crossing-report-test check-views check-floorplan-routed check-slvt
check-fourstate check-fourstate-final check-divclk-netlist unit-image``
beside the sign-off run (the FF clock report, which make -k skipped
after the SS report failed, by ``make ... clock-report-ff`` at 759b431,
which makes each corner a target of its own):

::

    SCAN SHIFT CHECK PASSED: 16 chains, 16693 scan flops, 1244 shift cycles on build/r13/final.v
    CLOCK REPORT FAIL at SS: 1 misses
    timing models: every modelled port has its arcs, within 5.0 ps of flat timing (worst 0.4 ps)
    FLOORPLAN CHECK PASSED: 17 of 18 items, 1 not checked on this database
    SLVT SHARE PASSED: 1.30% of 108689 logic cells, limit 25.0%
    FOURSTATE PASS: 400 cycles checked
    FOURSTATE PASS: 200 cycles checked
    DIVCLK PASS: 134 clk_div2 and 90 clk_div4 edges checked after 17 resets

The crossing report (doc/crossing_report.rst) passes: every direction
is timed with no entry between the three clocks, and every skew lies
within 80 ps at SS and FF; its bad-input test passed (the report fails
on the cut SDC). The clock report (extracted wires):

========= ===== ====== ====== ======== ====== ====== ========
Clock     Pins  Mean   Least  Greatest Skew   Skew   Window
                SS     SS     SS       SS     FF     SS
========= ===== ====== ====== ======== ====== ====== ========
clk_core  2,799 335.9  315.8  374.0    58.2   39.1   325-350
clk_div2  3,386 389.2  370.4  409.1    38.8   35.8   385-420
clk_div4  9,563 386.0  354.9  428.4    73.5   75.2   385-420
ring_clk  953   274.7  264.6  281.0    16.4   15.5   none
========= ===== ====== ====== ======== ====== ====== ========

The one miss at SS is clk_core's input port registers, -16.8 to +27.2 ps
of the mean against the plan's 25 ps: lane 5's word and word_valid
registers, behind the lane's clk_core pads of 58.9 ps (the greatest of
the eight lanes, since lane 5's divided clocks arrive latest). The
mac_strobe register is at -15.3 ps (route-11: -28.3).
At FF the clock report passes: clk_div4's skew is 75.2 ps (route-11:
94.9), the clk_core port registers lie from -12.3 to +16.1 ps of the
mean, and the crossing pairs within 80 ps.

The crossing pairs (crossing report):

======== ======== ============== ============== ==================
From     To       SS             FF             route-11 SS / FF
======== ======== ============== ============== ==================
clk_core clk_div2 +28.4 to +75.9 +17.2 to +56.7  +83.7 / +59.4
clk_core clk_div4 +12.9 to +58.3 +8.2 to +58.5   +69.0 / +78.0
clk_div4 clk_core -74.0 to -12.3 -57.2 to -11.1  -75.0 / -58.2
clk_div2 clk_div4 -34.2 to +34.3 -24.9 to +45.1  +46.2 / +63.2
clk_div4 clk_div2 -23.1 to +18.0 -26.1 to +10.6  -23.3 / -26.3
======== ======== ============== ============== ==================

8. Second electrical try (a30ba99), not kept
============================================

To reach the pins that repair_design leaves, the electrical pass was
given a step of its own (a30ba99): the timer lists the input pins over
the margin (256 ps) on the extracted wires, and each net's such loads
get a BUFx4f midway between their driver and them. Run from the settle
database in build/r14 (``make FLOW_RESULTS=build/r14 THREADS=8 -o ...
-o build/r14/eco_settle.odb eco``): repair_design as before (42 nets,
21 buffers), then 22 nets with such buffers; 88 nets routed again,
clean in one try (1,474 s). The pass's log counts each net's loads
after the buffer went in ("2 of 1 loads"). An analysis session with
its own SS extraction read 13 pins over the limit, worst 441.1 ps on
_103141_/B1: _045132_, which no buffer touched, went from 34.6 to 45.6
fF, routed again as the net of a resized cell. Every route in the
crossbar's area lengthens the nets that it routes again, so a repair
on the routed database does not hold: route-12's final database is
build/r13's, the step was taken out (759b431), and build/r14 went no
further (its own checks were stopped; no sign-off run).

9. Open and next
================

- Slew at SS and TT on two crossbar nets (5 pins at SS, worst 342 ps;
  2 at TT, 321 ps). The repair has to come before the detailed route,
  where the crossbar's nets are routed at their length: the repair
  stage's margin for these nets, or relief of the crossbar area's
  congestion, so that the ECO's routes do not lengthen them.
- clk_core's input port registers of lane 5 at +27.2 ps of the mean at
  SS against the plan's 25 ps: the lane pads that bring lane 5's
  crossing pairs within 80 ps move its clk_core registers late. A
  shorter path for lane 5's divided clocks, or pads below the port
  registers' branch alone, would answer both.
- DRT-1231 stopped the trim route once in each try, on the same pin
  (u_register_ring.u_status_transfer.hold_q[469]/SE), whose cell does
  not abut any cell that the pass changed; the cause is not found.
- make signoff from a clean checkout has not been run on this flow.
