=====================================================================
clean-4: make signoff on a clean clone, resumed on 93e6654 and bd0b914
=====================================================================

1. What was run
===============

A clean clone of bedd502 (3c6338a with the ECO summary that passes a
pass whose route was skipped) ran ``make signoff THREADS=14
SIGNOFF_JOBS=6`` from 09:52 UTC with an empty build folder, on an
otherwise idle machine apart from ci-29 (three cores, during synthesis
and placement). It was stopped at 14:30 in the split pass's second held
route (section 3). The build was then pulled to 93e6654, which routes a
held route with violations as a whole database, and ``make signoff``
was started again at 14:31 on the same build folder; only the ECO
stage's inputs had changed, so it began again at the split pass's
extraction (section 4). In a later session, on an otherwise idle
machine, a new worktree of 419eaf9 (93e6654 with records only) on the
same build folder took up at the split pass's extraction at 16:22 UTC
(section 5); the shift pass stopped on its hold limit, bd0b914 raised
it, and ``make signoff`` was started again at 18:22 (section 6).

2. Stage times and results through detailed routing
===================================================

================= ========= ===============================================
Stage             Time      Note
================= ========= ===============================================
synth             205 s     15,484.3 um2
floorplan         39 s      utilization 45.87%
pdn               12 s
place             443 s     beside ci-29's placement
dplace            177 s
repair            137 s     with the two timing reports (29 and 30 s)
scan              46 s      16,693 scan flops
cts               761 s     2,579 hold buffers
hold, four passes 346 s     3,935 (func FF), 328 (shift SS), 197 (shift FF), 0 (func SS)
grt               279 s     no overflow; setup +140.4 ps on clk_core at SS
drt               3,406 s   12 iterations, 51,803 violations after the first, none after the last
================= ========= ===============================================

Through global route the stages took 2,635 s, and through detailed
routing 6,041 s, at 14 threads.

3. Split pass: the held retry does not converge
===============================================

The split pass (211 s after an 87 s extraction) split 9 clock leaves,
moved both divided root gates to the multiplexer and touched 198 nets.
Its held route ended with 4 shorts, at x = 43.2 um (M5 and M6) and
x = 114.2 to 115.3 um (M2 and M6) around y = 100 to 106 um, the same
two places as route-20's split pass. The held retry of bedd502 then
freed every net with a wire within 2 um of them: 823 nets, 810 of them
with wires, whose pins span half-perimeters of 64.1 um at the median,
125.5 um at the 90th percentile and 162.1 um at the 99th, 158 of them
over 100 um and 50.1 mm in all (read on eco_split_placed.odb by a probe
script in a scratch folder). Routed among the 103,729 held nets, which
it could not move, the second held route had 17,734 violations after
iteration 0, then 10,432, 10,536, 7,419, 6,343, 5,695, 5,085, 4,828,
4,727, 4,439, 3,304, 2,782 and 2,407 after iteration 12, and was
stopped in iteration 13 (2,271 violations at 70%) after 2 hours
40 minutes, about 15 minutes an iteration at the end. No held retry of
route-20, route-21 or this run ended clean; route-20's split pass
routed clean as a whole database in 1,456 s in all.

93e6654 takes the held retry out: a held route that ends with
violations is routed again as a whole database in a new session.

4. Second start on 93e6654
==========================

The split pass ran again (extraction 102 s, pass 256 s) and made the
same changes: 9 leaves split, both divided root gates moved, 6 branch
group repeaters, 198 nets touched. Its held route ended with the same 4
violations, and eco_route.sh routed the whole database in a new
session: 3,437 violations after iteration 0, then 304, 138, 8, 2, 2 and
none after iteration 6. The route took 2,777 s in all (the held route
about 16 minutes, the whole database about 27), and the pass's summary
printed the route's lines. The slow pass's extraction followed
(141 s), and the run was stopped at 15:28 in the slow pass, since the
session's time was up.

5. Third start: slow, FF and shift passes
=========================================

Make ran the split pass's SS extraction again (102 s) and the later
passes in order. Timing before each pass is the pass's own report on
the previous pass's extracted wires.

The slow pass (507 s) read setup at SS of +129.9 ps on clk_core and
hold of -16.8 ps on 11 clk_div4 endpoints and -3.1 ps on 3 ring_clk
endpoints. On the split database's wires the means at SS were 303.8 ps
(clk_core), 370.3 (clk_div2) and 374.2 (clk_div4); it padded clk_div2
by 36.8 ps and clk_div4 by 23.6 ps, the lanes' clk_core gates by 40.8
to 63.2 ps (two or three stages) and 6 ring_clk leaves, added 1,585
cells in its electrical repair, none for setup and 41 hold buffers,
kept 202 clock branch nets' wires and touched 8,193 nets, routed as a
whole database with no violation: 2,747 s.

The FF pass (608 s) read hold at FF of -46.6 ps on 227 clk_div4
endpoints, -42.1 ps on 23 ring_clk, -8.9 ps on 34 clk_core and -3.2 ps
on 2 clk_div2 endpoints, added 2,475 hold buffers (limit 3,500),
touched 10,425 nets and routed as a whole database with no violation:
2,162 s.

The shift pass read hold at FF in shift mode of -22.7 ps on 163
endpoints and stopped (FLW-0050) after adding 629 cells, over its limit
of 600. Its 499 endpoints under the 10 ps margin, listed by
find_timing_paths on the FF pass's database and FF extraction with
shift.sdc (a probe script in a scratch folder): 253 from pma_data
inputs into lane registers (31 or 32 in each lane), 169 between lane
registers, 11 from lanes to the register ring, 8 from pma_valid, 8 from
scan_in and 50 others. Shift mode sets every input's budget at
scan_clk's mean arrival, and the slow pass's lane pads put the lane
registers later than that mean, so the input paths need hold buffers:
a known cause, not a runaway. bd0b914 moves the ECO's hold limits from
clocks.tcl to eco.tcl, the one file that reads them, and raises the
shift pass's to 800 (route-11's pass: 386 cells, route-21's: 529).

6. Fourth start on bd0b914
==========================

bd0b914 changes clocks.tcl, which the stamps of the tree, hold and
global route stages hash, and eco.tcl, which the ECO stage's stamp
hashes, so a clean clone rebuilds from the tree. Here the four stamps
were written with the new hashes and their old dates by hand (the old
stamps are kept with the run's logs), since the tree, hold and global
route stages do not read the limits and the passes before the shift
pass only compare their counts with them; make then took up at the
shift pass's extraction.

The shift pass (102 s extraction, 369 s pass) added the same 629
cells (limit 800), touched 2,517 nets and routed as a whole database
with no violation: 1,493 s.

The trim pass (94 s extraction, 424 s pass) read setup at SS of
+128.6 ps on clk_core and hold at SS of +18.8 ps at the worst
(clk_div4). On the shift database's wires the means at SS were 353.2
(clk_core), 410.0 (clk_div2) and 406.4 ps (clk_div4), spreads 72.6,
32.4 and 97.5 ps, and ring_clk 289.0 ps with a spread of 76.3 ps. It
padded 32 ring_clk leaves, added 285 cells in its electrical repair
and 19 hold buffers, and touched 2,839 nets. Its whole-database route
stopped in its third iteration on DRT-1231 (no access point on
mac_data[154]'s SE pin); eco_route.sh put net4562 on the retry list,
and the second route of the whole database (2,840 nets) ended with no
violation: 3,687 s in all.

The port list, on the trim pass's SS extraction, found one port
register later than 20 ps (g_lane[2]'s word_valid, +25.5 ps from
clk_core's mean of 354.7 ps), 75 output port registers of clk_div4
20.1 to 23.3 ps early (mac_data, mac_control, ring_out_data and
ring_out_frame), which the pass does not move since it moves only late
registers, and 8 clk_div2 registers of lanes 6 and 7 over 75 ps at a
crossing pair (75.0 to 77.3 ps). The port pass (230 s) moved 9
registers in 3 groups, took out word_valid's trim pad once it drove
nothing, added 186 hold buffers at FF (limit 1,000) and touched 865
nets; its held route (109,286 nets held, 189 cells on a placed twin's
access points) ended with no violation: 869 s.

The settle pass (238 s) read hold at FF of +2.9 ps at the worst
(clk_div4), added 48 hold buffers and touched 223 nets. Its held route
ended with 2 violations after 20 iterations, and the whole database
then routed with no violation: 1,949 s in all.

The electrical pass (109 s extraction, 342 s pass) added 93 cells and
touched 740 nets. Its held route ended with violations (51 in its last
iterations) and the whole database then routed with no violation:
3,281 s in all.

The slew pass (121 s extraction, 466 s pass) found 168 nets with an
input over 304 ps on the electrical pass's SS extraction and sized 163
buffer drivers toward 256 ps; five drivers are no buffer or inverter
(two SDFHx1, two OA21x2, one AND2x2) and stay as they are. On the same
wires several sized nets stay far over the limit: net17584 892.4 to
767.4 ps, net2435 830.3 to 820.2 ps, net1768 699.7 to 691.6 ps. The
pass touched 1,422 nets; with no placed twin for _093537_
(BUFx5_ASAP7_75t_L) the whole database was routed, with no violation:
2,241 s. The GDS followed (32 s), then the views.

7. Sign-off run and own checks
==============================

``make signoff`` then ran the views, the sign-off run (6 jobs) and the
own checks (3 jobs) on the final database. Read from make's output at
23:45 UTC, with the sign-off run still going:

- Sign-off checks passed so far: design 14 of 14, size 2 of 2,
  structure 6 of 6, equiv 6 of 6, bench 17 of 17, coverage 3 of 3,
  crossings 6 of 6, placement 4 of 4, lvs 7 of 7, rtl 6 of 6.
- Clock report at SS: FAIL, 2 misses. Means 355.0 (clk_core), 412.7
  (clk_div2) and 405.9 ps (clk_div4), each in its window; skews 84.1
  (clk_core, 302.0 to 386.1 ps), 45.5 and 92.3 ps (clk_div4, 377.4 to
  469.7 ps) against 80 ps, ring_clk 44.9 ps; port registers -23.0 to
  +13.9 ps from their clock's mean; crossing pairs -69.7 to +79.3 ps.
  Clk_core's and clk_div4's spreads are the misses; route-21's trim
  database had 72.5 and 67.8 ps.
- Own checks that passed: scan shift check (16 chains, 16,693 scan
  flops, 1,244 shift cycles on final.v), floorplan check on the routed
  database (19 of 20 items, 1 not checked on this database), SLVT share
  (1.25% of 109,187 logic cells, limit 25%), four-state simulation of
  the RTL (400 cycles) and of the final netlist (200 cycles), divided
  clock check on the final netlist; the crossing report test failed the
  cut SDC, as it must.

The sign-off verdict, the views check and the FF clock report are in
section 8 where they ended before this record was written; what is not
there did not end in the session.

8. Last results
===============

By 23:49 UTC the sign-off run had also passed grid 7 of 7 and gatesim
24 of 24. Its routing, antenna, drc, power, ir, slack, clocks,
electrical and later checks, its verdict, the views check and the FF
clock report had not ended when this record was committed, so no
verdict exists for this database and runs/signoff.csv is not changed.
The slew pass left nets far over the 320 ps limit on its own
extraction (section 6), so the electrical check is expected to miss,
as on route-21; that is not yet a result.

9. Picture
==========

runs/clean-4/units.png is unit_image.tcl and unit_image.py (the
``make unit-image`` recipe, run by hand in a scratch folder at 8
threads) on the second start's routed split database, cells by unit as
in the README's picture: each lane in its own column over the macros,
the ring node's strip west of lane 0 and the keep-out square hatched at
the south-west corner.

The final database of this run has no picture: its layout changed in
every ECO pass after the split pass, and no picture of it was made in
the session.
