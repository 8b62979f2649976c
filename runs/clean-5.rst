========================================================
clean-5: make signoff of main on a clean clone, 18b1d75
========================================================

1. What was run
===============

A clean clone of 18b1d75 (bd0b914's design and flow with records
only after it) ran ``make signoff THREADS=14 SIGNOFF_JOBS=6`` from
06:32 UTC with an empty build folder, on an otherwise idle machine.
Nothing was carried over from an earlier build, no stamp was written
by hand and the run was not stopped or pulled forward.

2. Stage times and results through detailed routing
===================================================

================= ========= ===============================================
Stage             Time      Note
================= ========= ===============================================
synth             198 s
floorplan         33 s      utilization 45.87%, 16,693 scan flops planned
pdn               12 s
place             217 s
dplace            196 s
repair            137 s     95,681 cells, 14,165.9 um2; reports 24 and 26 s
scan              40 s
cts               511 s     means at SS 355.4 (clk_core), 418.3 (clk_div2), 422.6 ps (clk_div4 registers)
hold, four passes 265 s     88, 60, 60 and 57 s
grt               216 s     no overflow; setup +140.4 ps on clk_core at SS
drt               2,213 s   12 iterations, 51,803 violations after the first, none after the last
================= ========= ===============================================

Through global route the stages took 1,845 s, and through detailed
routing 4,058 s, at 14 threads. Every figure that clean-4 also logged
is the same: synthesis, utilization, scan flops, setup at global route
and the detailed route's violations after each iteration. Clean-4's
times were longer, as ci-29 ran beside its placement and its build was
stopped and taken up four times.

3. ECO passes
=============

Every pass made the same changes as in clean-4 (runs/clean-4.rst,
sections 4 to 6), on main's flow without a stop:

============== ========== ========== ===============================================
Pass           Extraction Pass       Route
============== ========== ========== ===============================================
split          69 s       147 s      1,237 s: held route 4 violations, whole database none; 9 leaves split, 198 nets
slow (SS)      68 s       386 s      1,547 s whole database, none; 1,585 electrical cells, 41 hold buffers, 8,193 nets
FF             69 s       362 s      1,168 s whole database, none; 2,475 hold buffers (limit 3,500), 10,425 nets
shift          72 s       194 s      904 s whole database, none; 629 hold buffers (limit 800), 2,517 nets
trim           84 s       327 s      2,060 s whole database, DRT-1231 on mac_data[154]'s SE pin, retry none; 285 + 19 cells, 2,839 nets
ports          76 + 73 s  84 + 193 s 538 s held, none; 9 registers in 3 groups, 186 hold buffers, 865 nets
settle         81 s       197 s      1,121 s: held route 2 violations, whole database none; 48 hold buffers, 223 nets
electrical     71 s       218 s      1,861 s: held route 15 violations, whole database none; 93 cells, 740 nets
slew           102 s      320 s      whole database (no placed twin for _093537_, BUFx5), see section 4
============== ========== ========== ===============================================

The slew pass found the same 168 nets with an input over 304 ps on the
electrical pass's SS extraction as clean-4's and sized the same 163
buffer drivers toward 256 ps, leaving five drivers that are no buffer
or inverter; on the same wires net17584 goes from 892.4 to 767.4 ps and
net2435 from 830.3 to 820.2 ps, so nets over the 320 ps limit remain.

For the port pass, the extractions are the trim database's at SS and
FF, and the pass's times are the port list's and the pass's own. No
pass changed nothing.

4. GDS, views, sign-off run and own checks
==========================================

The slew pass's whole-database route ended with no violation
(1,175 s), the GDS followed (24 s, 11:48 UTC), then the views (LEF,
netlists, Liberty and SPEF at SS, TT and FF, each corner in a session
of its own). ``make signoff`` then ran the sign-off run (6 jobs) and the
own checks (3 jobs) on the final database, and exited with 2 at about
12:38 UTC, 6 hours 6 minutes after its start.

Sign-off run: **SIGNOFF FAIL**, 24 checks passed; failed slack, clocks
and electrical; not applicable lock (no lock folder beside the clone),
frozen, antenna, rebuilt, levels, faults and record. It wrote
runs/signoff.csv.

- electrical, 1 of 13 items: signal slew over 320 ps on 312 pins at
  SS, 202 at TT and 183 at FF in each mode, worst _103358_/A2 1.003 ns
  at SS; capacitance 51.77 fF against 46.08 fF on
  u_lane_crossbar.crossbar_payload[755]/QN at SS.
- slack, 46 of 48 items: hold -7.6 ps at FF in func and shift mode on
  one endpoint, u_deskew_control.slot_select[105]/QN to
  slot_select[145]/SI.
- clocks, 14 of 16 items: clock slew 68.37 ps at TT against 60 ps on
  22 of 16,701 clock pins, worst u_deskew_control.slot_select[22]/CLK,
  in each mode.
- Passed: design, size, structure, equiv, bench, coverage, mutants
  (survivors 19 and 109), gatesim, rtl, crossings, placement, macros,
  grid, routing, drc, lvs, power, ir, corners, parasitics, exceptions,
  constrained, sdc and goals.

Own checks: the clock report at SS fails with 2 misses, skew 84.1 ps
on clk_core (302.0 to 386.1 ps) and 92.3 ps on clk_div4 (377.4 to
469.7 ps) against 80 ps; means 355.0, 412.7 and 405.9 ps in their
windows; port registers -23.0 to +13.9 ps from their clock's mean;
crossing pairs -69.7 to +79.3 ps. At FF it passes (clk_div4 skew
79.7 ps). Passed: scan shift check (16 chains, 16,693 flops, 1,244
cycles on final.v), crossing report (PASS at SS and FF, rewritten into
doc/crossing_report.rst) and its bad-input test (the cut SDC fails),
views check (every modelled port has its arcs, worst 0.4 ps from flat
timing, pins match the layout, keep-out free), floorplan check on the
routed database (19 of 20 items, 1 not checked on this database), SLVT
share (1.25% of 109,187 logic cells), four-state simulation of the RTL
(400 cycles) and of the final netlist (200 cycles), divided clock check
on the final netlist (134 and 90 edges after 17 resets).

The misses are the rows pcs_rx:electrical, pcs_rx:slack, pcs_rx:clocks
and clock-report-skew of signoff/pending.

5. Picture
==========

runs/clean-5/units.png is unit_image.tcl and unit_image.py (the
``make unit-image`` recipe, run by hand in a scratch folder at 2
threads) on the final database: 109,187 cells, 108,340 given a unit,
each lane in its own column over the macros and the ring node's strip
west of lane 0.
