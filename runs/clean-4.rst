=====================================================================
clean-4: make signoff on a clean clone, stopped in the ECO split pass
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
extraction (section 4).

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

5. What did not run
===================

No pass after the split pass, no GDS, view, sign-off run or own check
ran in this record; the routed split database
(build/pcs_rx/eco_split.odb of the run's folder) is where a later
``make signoff`` takes up. The port pass, whose summary ended make in a clean
checkout of 3c6338a when it changed nothing, was not reached; bedd502's
summary is shown on logs of such a pass by check-eco-summary, which
fails on the summary before bedd502 (ci-29 ran it).

6. Picture
==========

runs/clean-4/units.png is unit_image.tcl and unit_image.py (the
``make unit-image`` recipe, run by hand in a scratch folder at 8
threads) on the second start's routed split database, cells by unit as
in the README's picture: each lane in its own column over the macros,
the ring node's strip west of lane 0 and the keep-out square hatched at
the south-west corner.
