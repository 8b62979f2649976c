===============================================================
route-21: clock branch wires kept through the ECO's passes
===============================================================

1. Why
======

Route-20 (runs/route-20.rst, section 9) left release 1.2's layout with
clk_div4's north-band branch spread over 80.7 ps at SS and 90.9 ps at
FF on the trim pass's database. An analysis session read that branch
level by level, as the arrival at SS at the loads of each branch net
(the inputs of the next level's buffers), on three databases:
route-17's tree stage (cts.odb, placement estimate with the clock
wires on M4), its routed database (route.odb, its SS extraction) and
route-20's trim database of bf52935 (its SS extraction):

================================ =============== ===============
Loads of                         cts.odb         route.odb
================================ =============== ===============
clknet_0_clk_div4_root_regs      304.4 to 304.7  293.9 to 294.3
clknet_1_0_0 (west half)         332.8 to 332.9  337.3
clknet_1_1_0 (east half)         332.2           329.5
clknet_2_0_0, clknet_2_1_0       360.0 to 361.8  372.0 to 377.8
(west)
clknet_2_2_0, clknet_2_3_0       359.6 to 360.4  358.3 to 360.9
(east)
level-3 nets, west               382.4 to 385.5  396.0 to 405.3
level-3 nets, east               382.4 to 383.5  381.3 to 385.5
level-4 nets (leaf buffers)      411.8 to 434.2  410.4 to 456.7
================================ =============== ===============

(Every net is clk_div4_root_regs's; the ps are the timer's
arrival_max_rise. cts.odb is after the tree stage's root pads, before
the ECO's retap of this branch 62.8 ps up its pad chain.)

On the tree's estimate the branch is balanced to 3 ps at every level
above the leaf buffers. On the routed wires the west half arrives 8 ps
later after the first level and 11 to 20 ps later at level 3, since
the detailed route took longer paths there (clknet_1_0_0: 58 um for
pins 35 um apart, its east twin 36 um; clknet_2_0_0: 89 um against
55 um for clknet_2_2_0). On the trim database the step from
clknet_0_clk_div4_root_regs's driver input to its west load took 74 ps
(211 to 285 ps) and to its east load 56 ps (211 to 267 ps), where the
routed database took 43 ps to either; and the leaf buffers below
clknet_4_2__leaf, which the split pass routed again, were reached 20 ps
later than on the routed database (467 against 447 ps at the input of
clknet_leaf_142's buffer). Both nets were routed again by ECO passes,
clknet_0 by one that did not change its pins, as a net with M1 or M2
shapes over a changed cell (route-20, section 9). The latest clk_div4
registers on the trim database (473 to 477 ps at SS, to 339.5 ps at FF)
all hang on leaves below clknet_4_2__leaf.

The tree stage thus built the branch balanced on its estimate, and
most of what route-20 could not mend came from routes after it: part
from the first detailed route, and about 30 ps from the ECO's own
reroutes of branch nets whose pins had not changed. This attempt keeps
the branch nets' wires through the passes; a new tree stage would have
met the first detailed route's detours again.

2. What changed
===============

- 038584b: in each ECO pass, clock branch nets (tree nets that drive a
  clock buffer or gate) whose pins and cells the pass leaves alone keep
  their wires. Their M1 and M2 shapes, a track around, are placement
  blockages while the pass legalizes its new and resized cells, and are
  taken away before the database is saved, so no new cell lands under
  them and the rule that routes nets over changed cells again does not
  take them. A trial in a scratch session (route-20's split database,
  one buffer inserted beside clkbuf_3_1_0_clk_div4_root_regs) showed the
  legalizer moving the buffer out of such a blockage (from y = 105.84
  to 108.54 um) and leaving it where it was without one.
- 038584b: the port list gives each late port register's leaf a group of
  its own (the port registers of that leaf), not every port register
  below the net two levels up.
- 038584b: the trim pass caps lane crossing pads at 60 ps above
  clk_core's floor (65 before), for the 14 ps error of the pads' own
  delay estimate that left clk_core at 81.8 ps in route-20.
- bb7e4b7: the slow pass stopped at its first run (eco_clock_tree read
  eco_leaf_spread_ps as a local; no slow pass had run since 2f223a4
  moved the ring_clk leaf pads into eco_balance_leaves). A scan of the
  ECO scripts for other globals read inside procedures without '::'
  found none; the same scan flags the line on 2f223a4's file.
- 14cda8c: the port pass's hold limit is 1,000 buffers (300 before). The
  port pass is the first FF pass after the trim, so its hold repair
  also mends what the trim's pads moved at FF: in a scratch session on
  route-20's trim database of bf52935 the port pass with the new list
  (6 groups, 145 registers) added 769 hold buffers, and a settle pass on
  the same database alone added 683.
- fe10114: the trim pass chooses its clock repeaters before its pads
  (they were chosen after them), at 40 um for the synchronous trees
  (50 before; ring_clk's tree gets none), and leaves the registers below
  the repeaters' inputs out of every measure of its pads. On route-21's
  slow database (section 3) clknet_4_3__leaf_clk_div4_root_regs reached
  its three far leaf buffers, 40.2 to 49.4 um away, with 235.5 to
  239.0 ps of slew and 103 to 105 ps after its driver's input, and the
  leaves below them held clk_div4's latest registers. On route-20's
  shift database the new trim plans no repeater and pads exactly as
  bf52935's did (127 clk_div4 leaves, 33 ring_clk leaves, the same
  expected ranges), in a scratch session run through its legalization.

3. What was run
===============

Route-20's results folder was copied up to its split pass's routed
database (eco_split.odb, split pass of fefc442 with route code 402cd92;
route-17's stages before it on 4ad9606), the content stamps were
written anew from main's files and the databases touched in stage
order, and ``make signoff FLOW_RESULTS=... THREADS=14 SIGNOFF_JOBS=6``
ran from a worktree from the slow pass on: the slow, FF and shift
passes on bb7e4b7 (the port pass's list and limit, 038584b and
14cda8c, are not read by them), the trim pass on fe10114, the port,
settle and electrical passes on 98c57ef and the slew pass on c92d15d.
c92d15d's access-point rule would also have reached the electrical
pass's held route, whose cells the electrical repair may have resized;
that route ended with 7 violations here. Each restart after a change to a file of the ECO
stage's stamp wrote the stamps anew and touched the finished passes'
databases, so that make went on from the pass that had stopped; one
restart missed that step, and its make began the split pass again and
was stopped within a minute, before it wrote a database. A ``make`` of
main from route-17's routed database would run
the split pass again with main's held retry and branch-wire rule, so it
would not give this layout byte for byte.

4. Slow pass
============

The slow pass read the same split database as route-20's and padded as
it did (ring_clk 6 leaves, clk_div2 36.8 ps, clk_div4 23.6 ps, lanes
41.9 to 63.2 ps; 1,587 cells of electrical repair, 61 hold buffers).
202 clock branch nets kept their wires under 2,372 placement blockages;
after legalization none of them had an M1 or M2 shape over a changed
cell, and the pass touched 8,267 nets (route-20: 8,277), routed as a
whole database in 1,154 s with no violation.

On each slow database's SS extraction (extract.tcl run on it in a
scratch folder), the clk_div4 branch below the north band read:

==================================== ================ ================
                                     route-20         route-21
==================================== ================ ================
clknet_0_clk_div4_root_regs driver   211              211
input
its west load (clknet_1_0_0)         285              256
its east load (clknet_1_1_0)         267              254
clknet_4_2__leaf driver input        398              363
clknet_4_3__leaf driver input        398              363
leaf means, clk_div4                 374.2 to 473.4   375.0 to 476.9
register-weighted mean of the leaves 417.4            403.4
==================================== ================ ================

clknet_0_clk_div4_root_regs kept its wires (51 vias, as on the routed
database; route-20's slow pass: 139), and the west half's branch
arrived 29 to 35 ps earlier. The latest leaves are now those below
clknet_4_3__leaf's three far inputs, which route-20's slow pass had
routed again onto a shorter wire (77 vias; here it keeps the split
pass's wire, 154 vias, with the route's local repairs 162): that net's near inputs arrive at
402.7 ps, its far ones at 465.8 to 467.1 ps with 235.5 to 239.0 ps of
slew. This is what fe10114's repeater rule takes.

5. Hold passes
==============

The FF pass added 2,560 hold buffers (route-20: 2,806; limit 3,500),
kept 241 branch nets' wires, touched 10,795 nets and routed as a whole
database in 885 s. The shift pass added 529 (route-20: 506; limit 600),
touched 2,173 nets and routed in 586 s; neither route stopped.

6. Trim pass
============

On the shift database's extracted wires at SS (the pass's own report)::

      clock      pins        count      mean     least  greatest    spread
      clk_div4   register     9563     404.3     376.1     489.8     113.7
      clk_div2   register     3386     410.5     395.1     427.9      32.8
      clk_core   register     2799     352.6     300.1     376.5      76.4
      ring_clk   register      953     289.4     264.2     340.1      75.9

The repeater rule took clknet_4_3__leaf_clk_div4_root_regs (3 of 10
loads, worst slew 236.1 ps, their centroid 45.0 um from the driver) and
left the 80 clk_div4 registers below them out of the pads' measures.
The lanes' crossing offsets were 12.0 to 77.1 ps (route-20's shift
database: 25.5 to 110.9 ps) and those outside the lanes 91.8 to
120.5 ps. The pass raised two clk_core leaves outside the lanes to a
floor of 316.5 ps, padded 73 lane clk_core registers with none held
back by the 60 ps cap, padded 102 clk_div4 leaves (4 held back by a
crossing pair or port; 389.7 to 467.7 ps expected without the 80 set
aside) and 32 ring_clk leaves, added 297 cells in its electrical
repair and 18 hold buffers, kept 213 branch nets' wires, touched 3,435
nets and routed as a whole database in 816 s with no violation.

7. Clock report on the trim pass's database
===========================================

scripts/clock_report.tcl run on eco_trim.odb (98c57ef's worktree; the
script is the same at fe10114) in a scratch folder, one corner a
session, each extracting the wires itself:

::

    SS   clock       pins      mean     least  greatest      skew
         clk_core    2799     354.1     315.4     387.8      72.5
         clk_div2    3386     411.8     396.9     429.1      32.2
         clk_div4    9563     408.6     383.5     451.3      67.8
         ring_clk     953     313.4     293.3     331.2      37.8
    SS   port registers: clk_core inputs -12.5 to +25.0, clk_div4
         outputs -13.5 to +5.9, ring_clk inputs -5.2 to -2.6, outputs
         -20.1 to -19.8 ps
    SS   crossings: clk_core to clk_div2 +23.4 to +73.4, clk_core to
         clk_div4 +17.4 to +70.9, clk_div2 to clk_div4 -22.6 to +30.5,
         clk_div4 to clk_core -70.7 to -11.5, clk_div4 to clk_div2
         -33.6 to +26.7 ps
    CLOCK REPORT PASS at SS

    FF   skews 50.1, 28.0, 65.1, 32.4 ps; port registers: clk_core
         inputs -8.5 to +15.6, clk_div4 outputs -9.1 to +16.3 ps;
         crossings from -70.7 (clk_div4 to clk_core) to +48.3 ps
    CLOCK REPORT PASS at FF

Every mean lies in its window at SS and every skew, port register and
crossing pair is within its bound at both corners, for the first time
on this floorplan (route-20's trim database: 5 misses at SS, 4 at FF).
The clk_core input port register at +25.0 ps at SS (g_lane[2]'s
word_valid register, on its own trim pad) is the one the port list then
took.

8. Port, settle and electrical passes
=====================================

The port list, on the trim pass's SS extraction, found one port
register over 20 ps from its clock's mean (g_lane[2]'s word_valid
register, +25.0 ps, alone on its trim pad's net) and no divided register
over 75 ps at a crossing pair. The port pass moved it to a leaf of its
own one level up (260.6 to 236.9 ps at FF, the new leaf without wire)
and added 399 hold buffers at FF (hold at FF before it: -7.2 ps on
clk_core and -27.1 ps on clk_div4, from the trim's pads). Its first
route stopped at once on DRT-0222: the moved register had left its
trim pad driving nothing, and a net with a driver alone gets no route
guide. 98c57ef takes such a pad out with its net; the pass ran again
from its list (143 s), its held route ended with one violation, and
with the 317 nets within 2 um of it the count came to 2,234 nets, over
the held route's 2,000, so the retry routed the whole database: 1,136 s
in all, no violation.

The settle pass added 33 hold buffers at FF and routed 182 nets held in
179 s. The electrical pass added 83 cells and touched 642 nets; its held
route ended with 7 violations after 20 iterations (11 minutes), and
with the 1,684 nets within 2 um of them (2,214 in all) the retry routed
the whole database.

9. Slew pass
============

On the electrical pass's SS extraction the slew pass listed 138 nets
with an input over 304 ps (route-13's pass on route-12's final
database: 5) and sized 135 buffer drivers toward 256 ps; 3 drivers are
no buffer or inverter (two OA21x2, one SDFHx1) and stay as they are.
The timer, on the same wires, still read 33 of the sized nets over
320 ps, 301 to 668 ps, most behind BUFx24 (the largest buffer): these
nets carry 169 to 395 um of wire with 133 to 308 vias for 2 to 8
loads, 12 to 60% of it on M2 and M3, so their slew is the wire's. 22
of the 33 were over 320 ps already on the trim pass's extraction
(eco_trim_ss.spef, written for the port list), before the later
routes, among them net1491 (660.8 ps,
329 um, 221 vias) and net17160 (529.2 ps, 301 um).

Its first route stopped on DRT-0218 (guides not connected to their
pins) on the sized nets: a cell resized by the timer keeps the access
points of its old master (wire1503, BUFx16f to BUFx24, kept BUFx16f's),
and the held route reuses stored access points. c92d15d gives a resized
cell a placed twin's access points as a new cell gets them, and routes
the whole database when a needy cell has no placed twin; the pass ran
again (221 s) and, with no twin for _093635_ (BUFx6f_ASAP7_75t_R),
routed the whole database.
The route ended with no violation (886 s), and the GDS (19 s) and the
views followed in the same make.

10. Clock report on the final database
======================================

``scripts/clock_report.tcl`` on final.odb (scratch folder, one corner
a session; the same script in ``make signoff``'s own clock report gave
the same FAIL at SS):

::

    SS   clock       pins      mean     least  greatest      skew
         clk_core    2799     354.0     315.4     387.6      72.2
         clk_div2    3386     412.2     396.8     429.3      32.5
         clk_div4    9563     409.0     383.1     449.5      66.4
         ring_clk     953     319.2     298.5     336.9      38.4
    SS   port registers: clk_core inputs -12.6 to +13.7, output -18.5,
         clk_div4 outputs -13.8 to +6.2, ring_clk inputs -6.5 to -3.9,
         outputs -20.6 to -20.3 ps
    SS   crossings: clk_core to clk_div2 +24.2 to +74.0, clk_core to
         clk_div4 +17.6 to +70.9, clk_div2 to clk_div4 -22.8 to +30.8,
         clk_div4 to clk_core -81.7 to -11.4, clk_div4 to clk_div2
         -34.9 to +27.2 ps
      miss: clk_div4 to clk_core skew from -81.7 to -11.4 ps, over 80 ps
    CLOCK REPORT FAIL at SS: 1 misses

    FF   means 227.0, 262.0, 269.8, 222.2 ps; skews 50.0, 27.9, 69.0,
         32.3 ps; clk_div4 outputs -10.0 to +16.5 ps; crossings from
         -78.6 (clk_div4 to clk_core) to +48.7 ps
    CLOCK REPORT PASS at FF

The one miss is a pair that the port pass made: an analysis session on
the same extraction found g_lane[2].u_lane.word_valid (clk_core,
352.8 ps) against u_lane_enable_control.reset_q[2] (clk_div4, 434.4 ps),
81.7 ps, where the trim database had 53.7 ps. The port pass had moved
word_valid's leaf one level up for its port offset (+25.0 ps) and so
brought it 26 ps earlier; its list checked the crossing pairs of the
divided registers it moves but not those of a clk_core register.
378e1dc adds that check: on the trim database the list now leaves the
register where it is (53.7 ps, about 81.5 ps after the move). It has not
run in a full chain.

11. Sign-off
============

``make signoff`` ran sign-off and the project's own checks on the final
database (logs in the worktree's build/signoff/pcs_rx):

::

    SIGNOFF FAIL pcs_rx (not signed off): 25 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

- electrical: signal slew over 320 ps on 312 pins at SS, 193 at TT and
  175 at FF, the worst wire1972/A at 1.042 ns; capacitance passes.
- clocks: clock slew at TT 98.6 ps on u_lane_crossbar.crossbar_payload
  [342]/CLK, 58 of 16,701 pins over 60 ps; every port skew item passes
  (clk_core 18.5 ps of 50, clk_div4 13.8 of 200 at SS).
- slack: hold at FF -9.2 ps, u_deskew_control.slot_select[68] to
  u_lane_crossbar.crossbar_payload[344]/SI, 5 of 34,626 endpoints, in
  both modes; setup +65.0 ps at SS, +316.1 at TT, +385.4 at FF; hold
  +20.6 ps at SS and +5.6 at TT.
- Passed: lock, size, structure, design, equiv, coverage, bench (17 of
  17), placement, grid, rtl, lvs, crossings, macros, gatesim,
  parasitics, corners, power, drc, mutants, exceptions, constrained,
  sdc, ir, routing, goals.

Own checks in the same make: the clock report FAIL at SS (section 10)
and PASS at FF; the crossing report FAIL on the same pair (-81.7 ps);
its cut-SDC test failed the cut constraints as it should; scan shift
check passed (16 chains, 1,244 cycles); floorplan check on the routed
database passed (19 of 20 items, 1 not checked on it); SLVT share
1.33% of 109,485 logic cells; four-state checks passed on the RTL and
the final netlist; the divided-clock check passed.

The slew misses come from the slew pass's own route. net1973, which
wire1972 drives into and _104338_/A2 reads, had 104.1 um of wire with
85 vias on the trim and electrical databases and 369.3 um with 313 vias
(152.6 um on M2 and M3) on the final one. The slew pass sized 135
drivers, 33 of them to BUFx24, and touched 1,158 nets; with a needy
cell that had no placed twin, c92d15d's rule routed them as a whole
database, and that route moved nets that the pass had not listed. On
the electrical database, before it, 138 nets were over 304 ps and 33 of
them over 320 ps even on their largest buffer.

12. Cause and next step
=======================

The clock tree now holds its bounds through the ECO: the trim pass's
database passed the clock report at both corners, and the final
database misses it only on the pair that the port pass made, for which
378e1dc adds the check (not yet run in a chain). Keeping the branch
nets' wires (section 4) removed the 30 ps that route-20's slow pass had
put on the west half of the north band, and the trim pass, with its
repeater on clknet_4_3__leaf and its leaf pads, took clk_div4's spread
from 113.7 ps on the shift database to 67.8 ps.

What fails sign-off is the signal wiring after the ECO's routes. Every
pass but the settle pass ended in a route of the whole database (the
port and electrical passes' held routes ended with violations, and the
retry with the nets around them went over the held route's 2,000
nets), and those routes lengthen long nets: 22 nets were over 320 ps
on the trim database already, 138 over 304 ps after the electrical
pass, and the slew pass's own whole-database route made 312 pins over
320 ps. The slew pass sizes drivers, which moves cells and their
neighbours, and cannot mend a net whose slew is its wire's. The next
attempt would keep the last passes' routes held (a retry that holds all
but the violations' own nets, not a whole-database route), mend long
nets on their extracted wires by a buffer at the far loads rather than
by a larger driver, and run the port list of 378e1dc.

This was the third layout of release 1.2 (route-17, route-20,
route-21). Its sign-off misses stand in signoff/pending.

13. Times
=========

At 14 threads: slow pass 266 s and route 1,154 s; FF pass 278 s and
route 885 s; shift pass 137 s and route 586 s; trim pass 269 s and
route 816 s; port list 59 to 62 s; port pass 143 s and route 1,136 s;
settle pass 132 s and route 179 s; electrical pass 157 s and route
2,251 s (held route 11 minutes, then the whole database with one
DRT-1231 restart); slew pass 221 s and route 886 s; extractions 51 to
59 s each; GDS 19 s; Liberty views 52 to 59 s a corner; sign-off and
the own checks about 33 minutes with 6 jobs. The ECO stage's logged
times from the slow pass add up to about 2 hours 50 minutes, not
counting the stopped port and slew routes and the split pass that a
restamped make began and that was stopped at once (section 3).

14. Picture
===========

runs/route-21/units.png is unit_image.tcl and unit_image.py (the
``make unit-image`` recipe, run by hand in a scratch folder) on the
final database, cells by unit as in the README's picture.

15. A trial after sign-off
==========================

The fallback of c92d15d, a whole-database route when a resized or new
cell has no placed twin, is what moved net1973. A held route that runs
pin access itself, in place of that fallback, was tried on the slew
pass's placed database in a scratch folder and worktree (12 threads,
the change not committed): iteration 0 ended with 21,280 violations,
and the route was stopped in its tenth iteration at 118, about 14
minutes in, since held wires cannot move for the violations that
remain, and pin access run anew moves the access points that the held
wires end on. The fallback stays as c92d15d has it, and the slew pass's
route is left open (section 12).
