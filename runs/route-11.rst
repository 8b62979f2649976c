===========================================================
route-11: clock split pass, then the timing ECO, on route-9
===========================================================

1. Start
========

Route-11 takes route-9's routed database (RTL e348b71, flow 0eaa36f,
build/r10/route.odb, linked into build/r12 with its stamps) through the
ECO of commit 04f022e with ``make FLOW_RESULTS=build/r12 THREADS=12 -o
build/r12/route.odb eco``, as route-10 did (route-10.rst section 1:
upstream of the ECO the flow differs from route-9's only in values that
the ECO alone reads). Route-10's record (section 8) named the causes
that this run answers:

======================== ============================================ ==============================================
Miss in route-10         Cause                                        Change (04f022e)
======================== ============================================ ==============================================
crossing skew +86.2 /    leaves split and lanes padded in one pass;   a split pass of its own, routed and extracted
-92.8 ps                 the split halves had no wires in the timer   before the slow pass measures and pads
clock slew 66.7 ps at TT a leaf of 88.1 ps split in halves; the root  one part for every 40 ps of slew, the driver
                         gates on the multiplexer's 38 um net         moved to its part; root gates moved beside
                                                                      the multiplexer
output hold, shift,      the ECO read the SDC before the SPEF, so     SPEF read first (eco.tcl)
-54.9 ps at FF           the port budgets' reference register was
                         chosen without wires: -35.7 ps on that
                         register, -54.9 on sign-off's, same database
ring handshake hold,     the shift pass ran on the SS pass's wires,   the shift pass runs on the FF pass's routed
shift, -28.9 ps at FF    before the FF route moved 10,176 nets        and extracted database
slew on 514 pins at SS   nets at 306 ps (limit 320) when the SS pass  electrical repair 20% under the limit
                         read them; the SS route rerouted them longer
                         (_047601_: 38.2 fF, then 51.3 fF, 0.573 ns)
3,109 FF hold buffers    the split leaves (above)                     split pass; a limit for every hold pass
======================== ============================================ ==============================================

The crossbar net _047601_ was traced on the SPEF of each database: 38.2
fF on route-9's routed wires (306 ps at _106060_/B1, under the limit,
so repair_design left it), 51.3 fF after route-10's SS route, which
routed it again as a neighbour of a changed cell, and 52.3 fF in the
final database. repair_design was run on route-9's routed database in
an analysis session: 2,798 pins over before, the same 415 nets
buffered as in route-10's pass, and both pins of that net still at
306 ps. No net is passed over; they grew after the pass.

The first make was stopped during its first extraction (no ECO pass
had run) to add the root gate move.

2. Split pass
=============

On route-9's extracted SS wires (extract 85 s, eco_split 173 s):

========================================== ========= ============ ========== =====
Leaf                                       Registers Box (um)     Worst slew Parts
========================================== ========= ============ ========== =====
clknet_leaf_136_clk_div4_root_regs         38        65.8 x 27.3  88.1       3
clknet_leaf_8 of lane 0's clk_core         40        24.6 x 13.0  70.6       2
clknet_leaf_148_clk_div4_root_regs         40        36.5 x 13.0  67.5       2
clknet_leaf_0 of lane 6's deskew clk_div4  31        17.8 x 74.2  65.4       2
clknet_leaf_11 of lane 5's deskew clk_div4 33        65.3 x 15.9  60.1       2
clknet_leaf_2 of lane 0's bip clk_div2     40        7.6 x 11.1   58.7       2
clknet_leaf_1 of lane 0's clk_core         40        6.8 x 9.2    58.2       2
clknet_leaf_0 of lane 0's bip clk_div2     40        9.7 x 9.2    58.0       2
========================================== ========= ============ ========== =====

The root gates of clk_div2 and clk_div4 had 108.1 and 109.4 ps of
clock slew at SS and moved 16.4 and 38.1 um to the multiplexer. 82
nets were routed again (51 on abutting cells); the route ended clean
in one try (1,268 s). On the split pass's extracted SS wires (analysis
session, every register and gate clock pin), the worst clock slew is
55.0 ps at SS (lane 2's bip clk_div2 leaf); the root gates read 54.6
ps and their net 1.4 um.

3. Slow pass
============

The register arrivals on the split pass's routed wires, against the
same measurement in route-10 before its split (ps, SS):

========= ===== ============== ============== ========== ============
Clock     Pins  Mean           Least          Greatest   route-10
========= ===== ============== ============== ========== ============
clk_core  2,799 301.0          288.2          323.8      325.8
clk_div2  3,386 370.6          352.7          390.0      389.4
clk_div4  9,563 387.5          355.8          441.8      393.6
========= ===== ============== ============== ========== ============

The root gates beside the multiplexer took 24.8 ps off clk_core and
18.8 ps off clk_div2: the multiplexer, the kit's strongest AO22, had
driven 38 um of wire and four clock pins. clk_div4's greatest
arrivals are lane 5's split deskew leaf, both parts at 431 to 442 ps
(the driver at 53.8, 81.8 um after its move to its part, the new
buffer at 30.9, 86.4 um).

clk_div2 got a BUFx16f pad of 18.0 ps (17.4 wanted, to 3 ps above its
floor); clk_div4 wanted 0.6 ps and got none. The lanes' clk_core gates
were padded against the offsets after the divided pad, and the
crossing pairs of the pass's routed database (its own SS extraction,
analysis session) are those expected within 7.0 ps in every lane:

====== ====== =============== ================================= =============== ===============
Lane   Pairs  Before          Pads                              Expected        Routed
====== ====== =============== ================================= =============== ===============
0      286    52.2 to 87.0    BUFx16f, 17.7                     34.5 to 69.3    31.6 to 66.8
1      286    58.2 to 97.9    BUFx4, 26.3                       31.9 to 71.6    30.9 to 70.7
2      286    76.0 to 96.8    BUFx4, 25.8                       50.2 to 71.0    50.3 to 70.8
3      286    56.9 to 98.5    BUFx4 + BUFx6f, 39.5              17.5 to 59.0    18.3 to 60.0
4      286    51.8 to 111.8   BUFx4 + BUFx6f on 2 gates, 41.1   10.7 to 70.7    11.7 to 77.7
5      286    70.7 to 125.1   3 stages on 2 gates, 58.9         11.8 to 66.1    11.8 to 65.5
6      288    67.0 to 119.3   BUFx4 + BUFx4 on 2 gates, 48.2    18.8 to 71.1    23.6 to 76.0
7      306    68.7 to 107.5   BUFx4 + BUFx6f on 2 gates, 40.2   28.5 to 67.3    33.0 to 74.5
other  24     58.3 to 81.8    none                              58.3 to 81.8    57.3 to 82.4
====== ====== =============== ================================= =============== ===============

(Pairs count both directions; route-10's pass counted the worst path
to each endpoint, 254 a lane.) The pass does not pad the clk_core
registers outside the lanes' gates (u_clock_reset's div4_level_q and
reset synchronizers), and the clk_div2 pad took their pairs to 82.4
ps: that is the one crossing pair over 80 ps at SS.

Electrical repair at 20% under the limit found 1,165 nets (route-10:
415 at the limit), inserted 1,712 buffers in 1,133 of them and resized
303 cells; setup repair resized 1 cell (-26.4 to +1.4 ps, lane 4's
bad_header_count[14]/D); hold repair added 30 buffers. 5,690 nets were
routed again, 2,436 on abutting cells (eco_ss 309 s). The route
stopped once on DRT-1231 at u_descrambler_history.port_history[5][39]/SI,
the pin that stopped route-9's and route-10's ECO routes too, and ended
clean in its second try (3,068 s).

The clock report on the slow pass's routed database (scripts/
clock_report.tcl, own extraction):

========= ===== ====== ====== ======== ====== ====== ========
Clock     Pins  Mean   Least  Greatest Skew   Skew   Window
                SS     SS     SS       SS     FF     SS
========= ===== ====== ====== ======== ====== ====== ========
clk_core  2,799 334.3  305.4  373.1    67.7          325-350
clk_div2  3,386 388.6  369.6  408.8    39.2          385-420
clk_div4  9,563 384.8  353.9  438.6    84.7   93.0   385-420
========= ===== ====== ====== ======== ====== ====== ========

Misses at SS: clk_div4's mean 0.2 ps under its floor, clk_div4's skew
(lane 5's split leaf, above), the clk_core port registers from -16.6 to
+26.9 ps (inputs) and -28.9 ps (the output) of the mean, widened by
the lane pads, and clk_core to clk_div2 at 82.4 ps. At FF every
crossing direction lies within 80 ps (worst +76.4, clk_core to
clk_div4) and only clk_div4's skew misses (93.0 ps).

4. FF passes
============

The FF extraction of the slow pass's database read hold at -12.0 ps
(clk_core, 17 endpoints), -8.5 (clk_div2, 73) and -37.9 ps (clk_div4,
342); the resizer found 2,349 endpoints under the 10 ps margin. The
functional hold repair added 2,682 cells (2,047 hold buffers in the
resizer's own count) and the pass stopped at its limit of 2,500. The
cause is the clock of section 3: the lane pads of up to 58.9 ps spread
clk_core's registers over 67.7 ps, and lane 5's split leaf put clk_div4
registers at up to 438.6 ps. The limit became 3,500 (2eb1c85, which
also makes each ECO pass a make target of its own, saving its routed
database), and the run went on from the slow pass's database with
``make FLOW_RESULTS=build/r12 THREADS=12 -o build/r12/eco_ss.odb eco``:
the same pass added the same 2,682 cells (eco_ff 462 s); 9,083 nets
were routed again, 3,783 of them on abutting cells.

The FF route of 9,079 nets stopped once on DRT-1231 at
u_register_ring.u_status_transfer.snapshot_q[343]/SI (a pin that
stopped route-10's FF route too) and ended clean in its second try
(2,322 s; route-10: 5,960 s, five tries).

The shift pass read the FF pass's own routed and extracted wires
(extract 77 s), and with the SPEF read before the SDC it judged the
scan_out budgets against sign-off's reference register: hold -66.3 ps
on 57 scan_clk endpoints, the worst scan_out[5], 188 under the 10 ps
margin. It added 386 cells and stopped at its first limit of 200
(route-10's pass added 94 against a register chosen without wires).
The limit became 600 (6fb8047) and the pass ran again from the FF
pass's database with ``make FLOW_RESULTS=build/r12 THREADS=12 -o
build/r12/eco_ss.odb -o build/r12/eco_ff.odb eco``: the same 386 cells
(eco_ff_shift 222 s), 1,388 nets routed again, 617 on abutting cells.
The final route stopped twice on DRT-1231, at
g_lane[1].u_lane.handoff.held_block[27]/SI and
g_lane[1].u_lane.block_lock_fsm.invalid_count[0]/SI, and ended clean
in its third try (2,800 s).

5. Early sign-off of the FF pass's database
===========================================

While the shift pass ran, ``signoff run signoff/pcs_rx.toml -D
results=build/r12ff --only electrical,clocks -j 2 --out
build/signoff/r12ff`` judged the FF pass's routed database (linked as
final.odb in build/r12ff):

::

    OPEN  electrical   7 of 13 items passed, 857 s
            fail slew/func/SS: 74 pins over; worst _093862_/B1 0.4256 ns (at most 0.32), _096805_/B1 0.4234 ns (at most 0.32)
            fail slew/func/TT: 11 pins over; worst _093862_/B1 0.3532 ns (at most 0.32), _124023_/A2 0.3518 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst _124023_/A2 0.3351 ns (at most 0.32), _124072_/A2 0.3351 ns (at most 0.32)
    FAIL  clocks       16 of 17 items passed, 2113 s
            fail pending/*: nothing fails under the pending row pcs_rx:clocks: remove the row

Clock slew now meets 60 ps at TT on every clock pin, so the
pcs_rx:clocks row is removed (the shift pass routes no clock net
again). Slew at SS fell from 514 pins to 74. The worst net, _043022_
(a BUFx2 driving eight crossbar inputs), had 23.7 fF of wire on the
slow pass's routed wires, after its electrical repair, and 40.4 fF
after the FF route, which routed it again as a neighbour of a hold
buffer. The slow pass's margin cannot cover a net that a later route
lengthens by 70%; the electrical repair has to come after the last
route that moves untouched nets, or those routes must keep them.

6. Sign-off
===========

``signoff run signoff/pcs_rx.toml -D results=build/r12 -j 6 --record
--out build/signoff/r12`` on the final database (GDS by make gds, with
the pcs_rx:clocks row removed after section 5) gave SIGNOFF OPEN: 26
checks pass, slack and electrical are open under their pending rows,
and runs/signoff.csv is the one this run wrote. Excerpt:

::

    PASS  lvs          7 of 7 items passed, 963 s
    PASS  rtl          6 of 6 items passed, 978 s
    OPEN  electrical   7 of 13 items passed, 1244 s
            fail slew/func/SS: 99 pins over; worst _093862_/B1 0.4265 ns (at most 0.32), _096805_/B1 0.4243 ns (at most 0.32)
    OPEN  slack        47 of 48 items passed, 1250 s
            fail setup/func/SS: -0.006428 ns (at least 0), g_lane[4].u_lane.block_lock_fsm.bad_header_count[0]/QN to g_lane[4].u_lane.block_lock_fsm.bad_header_count[14]/D; 1 of 34814 endpoints miss
    PASS  gatesim      24 of 24 items passed, 1754 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  clocks       16 of 16 items passed, 2033 s
    PASS  drc          3 of 3 items passed, 2239 s
    PASS  mutants      2 of 2 items passed, 2476 s
    PASS  routing      6 of 6 items passed, 2599 s
    SIGNOFF OPEN pcs_rx (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================== ========================
Figure                           route-10 (final)         route-11 (final)
================================ ======================== ========================
Setup, func SS                   +15.7 ps                 -6.4 ps, 1 endpoint
Hold, func SS / TT / FF          +26.4 / +15.7 / +6.1 ps  +29.3 / +17.1 / +9.7 ps
Hold, shift SS / TT / FF         -9.9 / -38.0 / -54.9 ps  +29.3 / +17.1 / +9.7 ps
Output hold, shift FF            -54.9 ps (scan_out[6])   +9.2 ps (scan_out[7])
Clock slew at TT                 66.7 ps, 12 pins         52.1 ps, none over
Slew over 320 ps at SS           514 pins, 0.573 ns       99 pins, 0.427 ns
Placed cells                     107,350                  108,361
Power at TT                      64.81 mW                 64.91 mW
IR drop                          1.10%                    1.10% (7.68 mV)
DRC, LVS, routing, rtl, gatesim  pass                     pass
================================ ======================== ========================

The setup miss is the endpoint that the slow pass repaired from -26.4
to +1.4 ps by one resize: lane 4's clk_core gates got 41.1 ps of pads
in the same pass, and the pad's output nets had no wires in the timer
until the route. The slew misses are section 5's nets, 99 pins after
the shift pass's route (74 on the FF pass's database).

.. image:: route-11/units.png

Route-11's final database by unit (make unit-image, without wires).

7. Own checks
=============

``make FLOW_RESULTS=build/r12 -o build/r12/eco_ss.odb -o
build/r12/eco_ff.odb THREADS=3 -k views scan-check clock-report
crossing-report crossing-report-test check-views check-floorplan-routed
check-slvt check-fourstate check-fourstate-final check-divclk-netlist
unit-image``, beside the sign-off run (the clock report at FF, which
make -k skipped after the SS report failed, ran by hand with the same
script):

::

    SCAN SHIFT CHECK PASSED: 16 chains, 16693 scan flops, 1244 shift cycles on build/r12/final.v
    CLOCK REPORT FAIL at SS: 4 misses
    CLOCK REPORT FAIL at FF: 1 misses
    FAIL: skew clk_core to clk_div2 reaches +83.7 ps at SS, over 80 ps
    timing models: every modelled port has its arcs, within 5.0 ps of flat timing (worst 0.4 ps)
    FLOORPLAN CHECK PASSED: 17 of 18 items, 1 not checked on this database
    SLVT SHARE PASSED: 1.27% of 108361 logic cells, limit 25.0%
    FOURSTATE PASS: 400 cycles checked
    FOURSTATE PASS: 200 cycles checked
    DIVCLK PASS: 134 clk_div2 and 90 clk_div4 edges checked after 17 resets

The crossing report's bad-input test passed (the report fails on the
cut SDC). The clock report (extracted wires):

========= ===== ====== ====== ======== ====== ====== ========
Clock     Pins  Mean   Least  Greatest Skew   Skew   Window
                SS     SS     SS       SS     FF     SS
========= ===== ====== ====== ======== ====== ====== ========
clk_core  2,799 334.5  306.2  373.5    67.3   44.9   325-350
clk_div2  3,386 389.5  369.9  410.3    40.4   37.1   385-420
clk_div4  9,563 385.2  353.9  440.8    86.9   94.9   385-420
ring_clk  953   274.7  264.6  281.0    16.4   15.5   none
========= ===== ====== ====== ======== ====== ====== ========

Misses at SS: clk_div4's skew, clk_core's port registers (-16.7 to
+26.9 ps for the inputs, -28.3 ps for the output, against 25), and
clk_core to clk_div2 at +83.7 ps; at FF, clk_div4's skew. The crossing
pairs, from the crossing report (doc/crossing_report.rst):

======== ======== ============== ============== ==================
From     To       SS             FF             route-10 SS / FF
======== ======== ============== ============== ==================
clk_core clk_div2 +31.4 to +83.7 +17.2 to +59.4  +71.9 / +56.1
clk_core clk_div4 +12.2 to +69.0 +7.8 to +78.0   +84.9 / +86.2
clk_div4 clk_core -75.0 to -12.0 -58.2 to -10.9  -92.8 / -78.9
clk_div2 clk_div4 -35.2 to +46.2 -25.7 to +63.2  +47.8 / +64.7
clk_div4 clk_div2 -23.3 to +19.7 -26.3 to +11.9  -44.9 / -46.5
======== ======== ============== ============== ==================

8. Open and next
================

- The slow pass pads the lanes' clk_core gates only. The clk_core
  registers outside the lanes (u_clock_reset's div4_level_q and reset
  synchronizers) need pads of their own against the divided pads;
  their pairs reached 82.4 ps on the slow pass's database, as its log
  foretold (58.3 to 81.8 ps), and 83.7 ps in the final one.
- The split pass moves a leaf's driver to its part's centre and puts
  the new buffer at the other part's, both fed from the old parent net:
  lane 5's deskew leaf came out at 431 to 442 ps, 44 to 55 ps after
  clk_div4's mean (domain skew 86.9 ps at SS, 94.9 at FF) and needed three pad stages
  in its lane. The split has to keep the parts near the parent, or
  the pass has to measure and mend the parts' arrival before the pads.
- Lane pads of up to 58.9 ps move the lanes' port registers from
  clk_core's mean (port_registers) and cost 2,682 hold cells at FF.
- Electrical repair after the last route that moves untouched nets
  (the FF pass's), or routes that keep neighbours' wires; setup after
  the lane pads' nets are routed.
- DRT-1231: four restarts in route-11's routes, on scan and data pins of
  cells beside changed cells (snapshot_q[343]/SI and port_history[5][39]/SI
  again).
- The duplicates tool found no repeated code in this round's change;
  the two pairs listed in route-10's record remain.
