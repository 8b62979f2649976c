=======================================
pcs_rx Run Records
=======================================

Every run that decided something has a row below and a short record in
this folder. Timing is in ps at the SS corner for setup and at SS and FF
for hold, with ideal clocks until a clock tree is built. Area is
standard-cell area without taps, in um2. signoff.csv is written by
`signoff run signoff/pcs_rx.toml --record` (run route-4, section 9) and
is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS setup
     - TNS setup
     - Worst hold
     - Overflow
     - DRC
     - Area
     - Record
   * - bench-1
     - 945d4bb
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
   * - place-1
     - fbe922a
     - placed repair
     - +165.3 (clk_core)
     - 0
     - -17.4 at FF (clk_div4)
     - not run
     - not run
     - 13,840
     - place-1.rst
   * - bench-2
     - 4363f5d
     - RTL bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-2.rst
   * - grt-1
     - 6fdef2f
     - global route, not converged
     - +75.8 (clk_core, after the tree)
     - 0
     - -22.1 at SS (clk_div4, 16 endpoints)
     - 51,190
     - not run
     - 15,101
     - grt-1.rst
   * - ci-1
     - 6fdef2f
     - CI on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-1.rst
   * - place-2
     - dd0821a
     - placement and quick global route, two floorplans
     - not timed
     - not timed
     - not timed
     - 26,610 without and 2,358 with the channel cap
     - not run
     - not measured
     - place-2.rst
   * - bench-3
     - be7d72d
     - RTL bench, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-3.rst
   * - route-1
     - dc2e85a (RTL), 1dfc75e (flow)
     - detailed route, stopped
     - +38.5 (clk_core, global route)
     - 0
     - -27.9 at SS (global route)
     - 40
     - 229 router violations at iteration 23, stopped
     - 103,845 cells
     - route-1.rst
   * - route-2
     - 38bcccc (RTL), 1dfc75e (flow)
     - global route
     - +14.4 (clk_core, after hold repair)
     - 0
     - +5.9 at SS
     - 55
     - not run
     - not measured
     - route-2.rst
   * - route-3
     - 38bcccc (RTL), 7db4346 (flow)
     - detailed route to pass 20, ECO SS pass; FF pass stopped (DRT-1231)
     - -92.6 (clk_core, extracted, before the ECO)
     - -326.9
     - -205.4 at SS, -107.1 at FF (before the ECO)
     - 55 (route-2)
     - 244 router violations after pass 20, all at edge pins
     - 107,420 cells after the SS ECO
     - route-3.rst
   * - route-4
     - 38bcccc (RTL), de2c692 (flow to route), 37db4be (ECO, third try)
     - final database and GDS; full sign-off run (FAIL: 15 stale pending rows, 10 checks open on the design)
     - +18.6 at SS (sign-off, final database)
     - 0
     - -5.0 at FF (func, 2 endpoints); -198.1 at SS in shift (43 endpoints)
     - 44
     - 0 router violations (route and both ECO reroutes); DRC deck passes on 79 of 392 windows
     - 103,771 logic cells after the ECO
     - route-4.rst
   * - route-5
     - 2d922ec (clock split in the ECO), from route-4's routed database
     - ECO FF pass stopped by GRT-0116; split dropped (9322b07)
     - not timed after the split
     - n/a
     - -71.3 at FF before the FF pass (clk_div4, 1,349 endpoints)
     - GRT-0116
     - SS reroute clean
     - n/a
     - route-5.rst
   * - ci-2
     - 06344c9
     - CI on a clean clone, passed in 1,475 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-2.rst
   * - ci-3
     - c69d8ab
     - CI on a clean clone, passed in 2,446 s beside the route-4 ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-3.rst
   * - ci-4
     - bbba112
     - CI on clean clones: bbba112 passed in 2,116 s beside a full sign-off run; 2454513 passed in 1,916 s alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-4.rst
   * - route-6
     - 67935d2 (RTL 38bcccc)
     - detailed route, 9 violations after pass 20; ECO stopped in its first extraction to land
     - -7.0 after global route (clk_core, 1 endpoint)
     - -7.0
     - -77.6 at SS after global route (clk_div4, 37 endpoints)
     - 572
     - 9 router violations
     - 15,499 synthesized
     - route-6.rst
   * - ci-5
     - d71965e
     - CI on clean clones: d71965e passed in 2,474 s beside the route-6 routing; 38a4127 passed in 1,907 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-5.rst
   * - clock-cal-1
     - ee3ce91
     - clock wire estimate against extraction on route-4's final database: M4 means within 8 ps (M5 6 to 10 ps early); leaf spans for 50 ps slew at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-cal-1.rst
   * - divclk-1
     - ee3ce91
     - divided clock testbench on clock_reset and route-4's final netlist: passes once the specification states the two edges held by the reset synchronizer; bad divider caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - divclk-1.rst
   * - power-1
     - 637efa0
     - sign-off parasitics, power and IR drop on route-6's routed database: SPEF read in full, 65.66 mW at TT, IR drop 1.09% VDD and 1.02% VSS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power-1.rst
   * - crossing-1
     - 96a2f09
     - crossing report on route-4's final database, extracted wires: every direction timed, nothing cut; FAIL on skew (clk_core to clk_div2 +124.0 ps SS, +102.8 ps FF); bad SDC caught
     - n/a
     - n/a
     - +2.6 at FF (clk_div2 to clk_div4)
     - n/a
     - n/a
     - n/a
     - crossing-1.rst
   * - views-2
     - 58f6c17
     - hand-off views from route-4's final database: mac\_ arcs from clk_core in every model, keep-out free in the abstract; 20 output arcs up to 19.4 ps earlier than flat timing (ring_out_frame at FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views-2.rst
   * - rtl-2
     - e348b71
     - sign-off rtl and gatesim on route-8's synthesized and floorplanned netlists: 0 next states differ, every RTL register paired (route-6: 554 and 89); gatesim 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,475.5 synthesized
     - rtl-2.rst
   * - route-7
     - ee3ce91
     - global route (stopped there): 348 overflow with 0.25 on every layer, 16 with 0.15 on M4 to M7
     - -41.1 at SS after global route (+25.9 with 0.15 on M4 to M7)
     - -69.7
     - -14.0 at SS after global route (clk_div4)
     - 348
     - n/a
     - 15,490.5 synthesized
     - route-7.rst
   * - ci-6
     - aa101f2
     - CI on a clean clone with make -j3 test: passed in 1,634 s beside route-8 (longest path: flow to scan stitching and the early check)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-6.rst
   * - ci-7
     - 0ff8808
     - CI on a clean clone, early check on chains stitched at global placement: passed in 1,365 s with 4 threads beside route-8's detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-7.rst
   * - route-8
     - 41f76e5
     - detailed route, stopped in pass 13 to land (605 violations after pass 12 of 20)
     - +43.7 at SS after global route
     - 0.0
     - +7.7 at SS after global route repair (clk_div2)
     - 0
     - 605 after pass 12
     - 15,475.5 synthesized
     - route-8.rst
   * - ci-8
     - 6a63916
     - CI on a clean clone with the committed .ci/run on an idle machine: passed in 643 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-8.rst
   * - route-9
     - 0eaa36f (ECO 4d0398f)
     - routability-driven placement, output buffers; detailed route clean after pass 16; ECO SS pass clean after two DRT-1231 restarts, FF pass not run; sign-off of the SS ECO database: FAIL (25 pass; open slack, clocks, electrical; record fails on the old signoff.csv)
     - +16.9 at SS, sign-off (-16.3 after global route)
     - 0 at sign-off
     - -14.6 at FF, 366 endpoints (+11.8 at SS); output hold shift -29.8
     - 0
     - 0 after pass 16 and after the ECO route; sign-off drc, lvs, routing pass
     - 14,673.6 placed cells (sign-off)
     - route-9.rst
   * - ci-9
     - 8bcde72
     - CI on a clean clone with the committed .ci/run beside the ECO: passed in 892 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-9.rst
   * - ci-10
     - db047fd
     - CI on a clean clone with the committed .ci/run: passed in 798 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-10.rst
   * - route-10
     - 084cb92 (ECO; route-9's routed database)
     - final database, sign-off with --record: 25 pass, slack, clocks and electrical open; crossing skew +84.9 / -92.8 ps at SS
     - +15.7 (SS)
     - 0
     - func +6.1 at FF; shift -54.9 at FF (output hold, scan_out[6])
     - 0 (ECO global routes)
     - 0 (DRT), 0 (sign-off DRC)
     - 14,915
     - route-10.rst
   * - ci-11
     - c144e01
     - CI on a clean clone with the committed .ci/run: passed in 922 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-11.rst
   * - ci-12
     - 24d6282
     - CI on a clean clone with the committed .ci/run: passed in 798 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-12.rst
   * - route-11
     - 04f022e, 2eb1c85, 6fb8047 (ECO; route-9's routed database)
     - final database, sign-off with --record: 26 pass, slack (setup -6.4 ps, 1 endpoint) and electrical (99 pins) open; crossing skew +83.7 ps at SS, within 80 at FF
     - -6.4 (SS)
     - 6.4
     - func +9.7 at FF; shift +9.2 at FF (output hold)
     - 0 (ECO global routes)
     - 0 (DRT), 0 (sign-off DRC)
     - 15,002
     - route-11.rst
   * - ci-13
     - 35b108e
     - CI on a clean clone with the committed .ci/run: passed in about 808 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-13.rst
   * - route-12
     - 5569fe7, e1bace1, fdd663c (ECO trim, settle and electrical passes; route-11's final database); a30ba99 tried and taken out (759b431)
     - final database, sign-off with --record: 27 pass, electrical (5 pins at SS, 2 at TT) open; crossing report and FF clock report pass, SS clock report misses only lane 5's input port registers (+27.2 ps)
     - +7.8 (SS)
     - 0
     - func +9.9 at FF; shift +8.9 at FF (output hold)
     - 0 (ECO global routes)
     - 0 (DRT), 0 (sign-off DRC)
     - 15,028
     - route-12.rst
   * - ci-14
     - 759b431
     - CI on a clean clone with the committed .ci/run: passed in 802 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-14.rst
   * - ci-15
     - a63e8d2
     - CI on a clean clone with the committed .ci/run: passed in 882 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-15.rst
   * - route-13
     - ecaecee (ECO slew pass on route-12's final database), 37c7fe1 (pending row removed)
     - final database, sign-off with --record: SIGNOFF PASS, 28 checks pass (first run FAIL only on the stale electrical pending row, then removed); crossing report and FF clock report pass, SS clock report misses only lane 5's input port registers (+27.2 ps)
     - +7.8 (SS)
     - 0
     - func +9.9 at FF; shift +8.9 at FF (output hold)
     - 0 (ECO global routes)
     - 0 (DRT), 0 (sign-off DRC)
     - 15,028
     - route-13.rst
   * - ci-16
     - 99e6145
     - CI on a clean clone with the committed .ci/run: passed in 1,020 s, beside the clean-clone make signoff
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-16.rst
   * - route-14
     - f28d513, 68b4912 (ECO port pass on route-13's final database)
     - final database; clock report PASS at SS and FF (clk_core input port registers -16.8 to +7.8 ps at SS, route-13: +27.2); sign-off slack (48 of 48) and electrical (13 of 13) pass with --only (run stopped before its clocks check, since clean-1 signs off the same database)
     - see clean-1
     - see clean-1
     - func at FF repaired to the 10 ps margin (9 buffers); figures in clean-1
     - ECO global route writes no figure
     - 0 (DRT)
     - see clean-1
     - route-14.rst
   * - clean-1
     - ecaecee to ca6d30f (clean clone; stages rerun only where their inputs changed)
     - make signoff from a clean checkout: every stage to GDS and views, sign-off with --record SIGNOFF PASS (27 checks; lock not applicable outside the checkout, LOCK PASS by signoff lock), every own check passes; release run SIGNOFF PASS (29 checks, --release); final database equal to route-14's
     - +7.8 (SS)
     - 0
     - func and shift +7.9 at FF; output hold +9.2 at FF (shift)
     - 0 (grt; the ECO global routes write no figure)
     - 0 (DRT and every ECO route), 0 (sign-off DRC)
     - 15,029
     - clean-1.rst
   * - ci-17
     - e5beacb
     - CI on a clean clone with the committed .ci/run: passed in 891 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-17.rst
   * - hold-1
     - f972847 (scripts/hold_classes.tcl on clean-1's databases)
     - analysis of release 1.0's 12,115 hold buffers by stage and path class at FF; no flow stage run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold-1.rst
   * - cts-1
     - 3601883 (trial, taken out in bb986fc)
     - tree, hold and global route on release 1.0's placement with the root gates fixed, port leaves and a slew split at the tree stage; not taken into the flow
     - -25.2 at grt (clk_core, 2 endpoints; clean-1 -16.3)
     - -27.9 at grt
     - 8,258 hold buffers before detailed route (clean-1 8,817)
     - 0
     - not run
     - not measured
     - cts-1.rst
   * - place-3
     - 39809e0 (lane fences in global placement)
     - placement and repair; each lane's cells 93.4 to 96.3% in its own column (release 1.0: 15.0 to 90.7); floorplan check 18 of 20, 2 not checked without wires; its bad-input test fails the moved lane on exactly the two new items
     - +31.3 after repair (-132.4 at detailed placement)
     - 0 after repair
     - not run
     - not run
     - not run
     - not measured
     - place-3.rst
   * - route-15
     - 7f9c10c, 7b6437c (held ECO route)
     - port pass of route-13's final database routed with the kept wires held: 285 s at 6 threads and 261 s at 5 on a loaded machine against 644 s idle for the whole database, 0 violations, no untouched net changed; a held route of clean-1's FF pass stalled at 104 violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (DRT, port pass)
     - n/a
     - route-15.rst
   * - ci-18
     - 7b6437c
     - CI on a clean clone with the committed .ci/run: passed in 1,076 s, beside clean-2's first stages
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-18.rst
   * - clean-2
     - 7b6437c (clean clone, one make signoff)
     - release 1.1's first clean make signoff, attempt 1; stopped in detailed route, not converging (483 violations from iteration 7 on, 467 in the south end of lane 0's channel, packed to 91% by the fences)
     - +49.8 at grt (clean-1 -16.3)
     - 0 at grt
     - 5,706 hold buffers before routing (clean-1 8,817)
     - 0 (grt), hottest square 67.4%
     - 483 after DRT iteration 8
     - not measured
     - clean-2.rst
   * - route-16
     - ed22a01 (fences at 0.50 density)
     - clean-2's synthesis placed with fences at 0.50 density, through global route; stopped before detailed route on global route overflow at the corner of the keep-out and lane 0's macro; fences back at 0.65 (a90424b)
     - +21.8 at grt
     - 0 at grt
     - 7,541 hold buffers before routing
     - 65 (grt)
     - not run
     - not measured
     - route-16.rst
   * - ci-19
     - 53eabed
     - CI on a clean clone with the committed .ci/run: passed in 1,307 s, beside route-16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-19.rst
   * - ci-20
     - 92aa229
     - CI on a clean clone with the committed .ci/run: passed in 1,015 s on three cores beside clean-3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-20.rst
   * - clean-3
     - f71c1d3 (clean clone, one make signoff; resumed on 2ffe96b)
     - release 1.1's second clean make signoff, attempt 2, with the skew clear, the specification's insertion windows and padded channel ends; stopped in detailed route (441 violations after iteration 13, all but one in lane 0's channel south of y = 40 um)
     - +10.4 at grt
     - 0 at grt
     - 6,286 hold buffers before routing
     - 0 (grt)
     - 441 after DRT iteration 13
     - not measured
     - clean-3.rst
   * - route-17
     - 4ad9606 (clean-3's synthesis; 3 threads through grt, 12 after)
     - lane fences at 0.50 and the ring node's own fence; detailed route with no violation in 11 iterations; ECO stopped in the slow pass's route, taken on from the routed database by route-20
     - +140.4 at grt
     - 0 at grt
     - 7,044 hold buffers before routing
     - 0 (grt)
     - 0 after DRT iteration 11
     - not measured
     - route-17.rst
   * - route-18
     - 774e6ef (clean-3's synthesis, 3 threads)
     - strip west of lane 0 fenced for the ring reset synchronizer alone, through global route; ring_clk spread 96.5 ps on the tree's estimate, so main keeps route-17's floorplan (dea70c1)
     - +18.2 at grt
     - 0 at grt
     - 7,783 hold buffers before routing
     - 0 (grt)
     - not run
     - not measured
     - route-18.rst
   * - route-19
     - c799f9d (clean-3's synthesis)
     - lane 0's fence alone at 0.50, the others at 0.65, placed only; lanes 1 and 2 packed to 86 and 84% of their rows from y = 10 to 20 um, so taken out (58eb8a8)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not measured
     - route-19.rst
   * - route-20
     - route-17's routed database (4ad9606); ECO passes on fefc442 to bf52935 (12 threads)
     - ECO through the trim pass; eb384d9's port pass stopped on its hold limit (779 of 300); on bf52935's trim database the clock report fails at SS (clk_core skew 81.8, clk_div4 80.7, clk_div4 to clk_core -89.3, port registers) and FF (clk_div4 skew 90.9, crossings to -91.9); means 354.9, 407.8, 423.1 ps; ring_clk 40.3 ps
     - not run (sign-off)
     - not run
     - 2,806 FF, 506 shift and 15 trim hold buffers
     - n/a
     - 0 after each ECO route
     - not measured
     - route-20.rst
   * - ci-21
     - dea70c1
     - CI on a clean clone with the committed .ci/run: passed in 700 s on three cores
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-21.rst
   * - ci-22
     - addf16b
     - CI on a clean clone with the committed .ci/run: passed in 489 s on the idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-22.rst
   * - ci-23
     - e191bf6
     - CI on a clean clone with the committed .ci/run: passed in 403 s beside an ECO pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-23.rst
   * - ci-24
     - e109f0d, 80319ed
     - CI on clean clones with the committed .ci/run: passed in 405 and 409 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-24.rst
   * - route-21
     - route-20's split database (fefc442, 402cd92); ECO passes on bb7e4b7 (slow, FF, shift), fe10114 (trim), 98c57ef (ports, settle, electrical), c92d15d (slew) at 14 threads
     - ECO through the slew pass, GDS, views and sign-off: SIGNOFF FAIL (electrical: 312 pins over 320 ps at SS, worst 1.042 ns, after the slew pass's whole-database route; clocks: clock slew 98.6 ps at TT on 58 pins; slack: hold -9.2 ps at FF on 5 endpoints); clock report PASS at SS and FF on the trim database, FAIL at SS on the final one by one crossing pair (-81.7 ps) that the port pass made
     - +65.0 (sign-off, SS)
     - n/a
     - -9.2 at FF (sign-off); 2,560 FF, 529 shift, 18 trim, 399 port and 33 settle hold buffers
     - n/a
     - 0 after each ECO route
     - not measured
     - route-21.rst
   * - ci-25
     - c92d15d
     - CI on a clean clone with the committed .ci/run: passed in 512 s beside route-21's ECO route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-25.rst
   * - ci-26
     - c9cd08d
     - CI on a clean clone with the committed .ci/run: passed in 812 s beside a route trial
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-26.rst
   * - ci-27
     - 1739d28
     - CI on a clean clone with the committed .ci/run: passed in 436 s on the idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-27.rst
   * - ci-28
     - 1000a7a
     - CI on a clean clone with the committed .ci/run: passed in 436 s on the idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-28.rst
   * - ci-29
     - c998809
     - CI on a clean clone with the committed .ci/run: passed in 840 s beside clean-4's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-29.rst
   * - ci-30
     - 93e6654
     - CI on a clean clone with the committed .ci/run: passed in 1,436 s beside clean-4's split pass route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-30.rst
   * - ci-31
     - bd0b914
     - CI on a clean clone with the committed .ci/run: passed in 1,281 s beside clean-4's shift pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-31.rst
   * - ci-32
     - 259da30
     - CI on a clean clone with the committed .ci/run: passed in 1,234 s beside clean-4's electrical pass route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-32.rst
   * - ci-33
     - 6235725
     - CI on a clean clone with the committed .ci/run: passed in 1,020 s beside clean-4's sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-33.rst
   * - ci-34
     - 8183c71
     - CI on a clean clone with the committed .ci/run: passed in 1,045 s at nice 10 beside clean-5's electrical pass route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-34.rst
   * - ci-35
     - f272384
     - CI on a clean clone with the committed .ci/run: passed in 576 s on the idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-35.rst
   * - ci-36
     - b9f2f03
     - CI on a clean clone with the committed .ci/run: passed in 562 s on the idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-36.rst
   * - clean-4
     - bedd502; 93e6654 from the split pass; bd0b914 from the shift pass
     - make signoff on a clean clone: every stage through detailed routing; split pass's held retry stopped (2,407 violations after 13 iterations); on 93e6654 the split, slow and FF passes routed with no violation and the shift pass stopped on its hold limit (629 of 600); on bd0b914 every later pass routed with no violation, GDS and views made; own clock report FAIL at SS (skew clk_core 84.1, clk_div4 92.3 ps); sign-off run not ended in the session
     - +117.5 (routed, before the ECO)
     - 0
     - -15.7 at SS (clk_div4, 44 endpoints, before the ECO)
     - 0
     - drt 0
     - 15,484.3 (synthesis)
     - clean-4.rst
   * - clean-5
     - 18b1d75
     - make signoff on a clean clone, no stop: every stage and every ECO pass with no routing violation, the same changes as clean-4; GDS and views; SIGNOFF FAIL (24 passed; electrical: slew 312 pins over at SS, worst 1.003 ns; slack: hold -7.6 ps at FF on 1 endpoint; clocks: clock slew 68.37 ps at TT); own clock report FAIL at SS (skew 84.1 and 92.3 ps), every other own check passes
     - +140.4 (global route)
     - 0
     - +5.4 at SS (clk_div4, after global route)
     - 0
     - drt 0; every ECO route 0; sign-off drc pass
     - 14,165.9 (repair)
     - clean-5.rst
