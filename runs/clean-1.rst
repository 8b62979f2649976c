==========================================================
clean-1: make signoff on a clean checkout
==========================================================

1. Run
======

A clean clone of commit ecaecee in a folder of its own under
/var/cache, with build/ a link to an empty folder beside it, ran
``make signoff THREADS=10 SIGNOFF_JOBS=6``. Every stage from synthesis
on was built in that clone; nothing was copied or linked from another
build. The run spanned two sessions:

- At ecaecee the stages from synthesis through the settle pass's route
  ended (synthesis to detailed routing 1.8 hours, drt 4,507 s without
  violation); the session ended during the extraction ahead of the
  electrical pass. That extraction had no time file and was deleted.
- The clone was pulled to a1c5c9d (documents and the pending file
  only), and ``make build/pcs_rx/eco_electrical.odb`` ran the
  extraction and the electrical pass.
- The clone was then pulled to f28d513 and 68b4912 (the port pass,
  route-14), 3f563a2 (make signoff-run records its figures) and
  ca6d30f (pending file empty), and ``make signoff`` was started again
  so that it read the new flow.mk. It ran the slew pass, the port
  pass, GDS, views, sign-off and the own checks.

Stages rerun only when the content of their inputs changes (flow.mk's
stamps), and none of these commits changed an input of the stages
through the electrical pass, which therefore did not run again. The
stage times (build/pcs_rx/logs/\*.time) add up to 31,507 s, 8.75 hours
at 10 threads, through the GDS; detailed routing took 4,507 s, the nine
ECO routes 21,249 s (1,291 to 4,360 s each), the views 435 s.

The final database is route-14's: final.def and final.v have the same
MD5 sums as route-14's (0f398cf5..., 662486a0...), and the slew pass's
eco_slew.def the same as route-13's final.def (75d0584d...). The flow
is deterministic at a fixed thread count, and the ECO chain of routes
11 to 14, run on route-9's routed database with other thread counts,
ended in the same layout.

2. Passes
=========

Each ECO pass's own lines in this run (make's summary):

::

    ECO hold repair in func mode at FF: 156 buffers (limit 500)        (settle pass)
    ECO slew pass: 5 nets with an input over 304 ps on the extracted wires, 5 drivers sized up to a target of 256 ps
    ECO touched 10 nets, 0 of them on abutting cells
    ECO route: 10 nets to route
    ECO route: 0 violations
    Port list: clk_core input, 33 registers below clknet_0_g_lane\[5\].u_lane.block_lock_fsm.clk_core, 21.8 to 27.2 ps from the mean of 335.9 ps
    ECO port pass: 1 groups, 33 registers moved
    ECO hold repair in func mode at FF: 9 buffers (limit 100)
    ECO touched 22 nets, 0 of them on abutting cells
    ECO route: 22 nets to route
    ECO route: 0 violations

Hold buffers of the earlier passes: 2,682 in the FF pass, 386 in the
shift pass, 35 in the trim pass, 156 in the settle pass, as in route-11
and route-12. Every ECO route ended with 0 violations. Five tries stopped on a pin
without access point (DRT-1231) and were restarted by eco_route.sh with
the pin's net routed again: once in the SS, FF and trim routes, twice
in the shift route, on u_register_ring.u_status_transfer.snapshot_q[343]/SI,
g_lane[1].handoff.held_block[27]/SI, g_lane[1].block_lock_fsm.invalid_count[0]/SI,
u_descrambler_history.port_history[5][39]/SI and
u_register_ring.u_status_transfer.hold_q[469]/SE.

3. Sign-off
===========

``make signoff`` ran ``signoff run signoff/pcs_rx.toml -D
results=build/pcs_rx -j 6 --record``, which wrote runs/signoff.csv:

::

    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 234 s
    PASS  crossings    6 of 6 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 922 s
    PASS  grid         7 of 7 items passed, 922 s
    PASS  bench        17 of 17 items passed, 996 s
    PASS  macros       7 of 7 items passed, 1427 s
    PASS  parasitics   3 of 3 items passed, 1478 s
    PASS  electrical   13 of 13 items passed, 1478 s
    PASS  rtl          6 of 6 items passed, 1479 s
    PASS  slack        48 of 48 items passed, 1485 s
    PASS  corners      11 of 11 items passed, 1485 s
    PASS  power        5 of 5 items passed, 1634 s
    PASS  gatesim      24 of 24 items passed, 2112 s
    PASS  ir           2 of 2 items passed, 2186 s
    PASS  exceptions   3 of 3 items passed, 2531 s
    PASS  clocks       16 of 16 items passed, 2542 s
    PASS  constrained  19 of 19 items passed, 2543 s
    PASS  sdc          22 of 22 items passed, 2544 s
    PASS  drc          3 of 3 items passed, 2788 s
    PASS  mutants      2 of 2 items passed, 3000 s
    PASS  routing      6 of 6 items passed, 3053 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS pcs_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in this run: the clone lies outside
the checkout's usual place, where the tool found no locked files to
compare with. ``signoff lock`` in the same clone, with
the locked files linked beside it, then gave "LOCK PASS" (0 of 1
locked files missing or changed), and the release run (section 5)
passed lock with 2 of 2 items.

================================ ======================== ========================
Figure                           route-13 (final)         clean-1 (final)
================================ ======================== ========================
Setup, func SS / TT / FF         +7.8 / +298.4 / +366.6   +7.8 / +298.4 / +366.5 ps
Hold, func SS / TT / FF          +28.8 / +16.7 / +9.9 ps  +31.1 / +17.6 / +7.9 ps
Hold, shift SS / TT / FF         -                        +31.1 / +17.6 / +7.9 ps
Output hold, func FF             -                        +38.1 ps (mac_valid[8])
Output hold, shift FF            +8.9 ps (scan_out[7])    +9.2 ps (scan_out[7])
Clock slew at TT                 52.0 ps, none over       52.0 ps, none over
Port registers from the mean,    +27.2 ps                 16.8 ps (g_lane[2]
clk_core at SS (at most 50)                               word_valid, -16.8)
Slew over 320 ps, SS / TT / FF   0 / 0 / 0 pins           0 / 0 / 0 pins
Worst slew SS / TT / FF          0.300 / 0.275 / 0.266 ns 0.300 / 0.275 / 0.266 ns
Worst capacitance, SS            13.78 fF of 23.04        13.78 fF of 23.04
Power at TT                      64.95 mW                 64.96 mW
IR drop VDD / VSS                1.10% / 1.02%            1.10% / 1.02%
Cell area                        15,028.5 um2             15,029.5 um2
Placed cells                     -                        108,699
Wire length                      973,368 um               973,417 um
DRC, LVS, routing, rtl, gatesim  pass                     pass
================================ ======================== ========================

The worst hold at FF, +7.9 ps in both modes, is the scan path
g_lane[5].handoff.held_block[21] to gearbox.block[21]/SI, inside
lane 5, both on leaf 6 of lane 5's clk_core tree. That leaf lost its
word registers to the port pass's new leaf and was routed again: an
analysis session on the clock report's FF extraction (build/lead
scripts, not committed) reads gearbox.block[21]'s clock 4.1 ps later on
route-14 than on route-13 (252.3 against 248.2 ps) and held_block[21]'s
0.2 ps later, and the path's hold slack at +7.9 against +12.9 ps. The
port pass repairs hold before its route, on leaf 6's old wires, so it
did not see this; the slack stays positive.

4. Own checks
=============

The own checks ran in the same make run after the sign-off run, each
to its pass or fail line; make ended without a failed target:

::

    SCAN SHIFT CHECK PASSED: 16 chains, 16693 scan flops, 1244 shift cycles on build/pcs_rx/final.v
    CLOCK REPORT PASS at SS
    CLOCK REPORT PASS at FF
    PASS                                   (crossing report)
    FAIL: at SS the timer holds an exception between the synchronous clocks: ...   (the report on the cut SDC)
    tail -n 1 build/pcs_rx/crossing_cut.out | grep -q "^FAIL: "                       (its bad-input test passes)
    timing models: every modelled port has its arcs, within 5.0 ps of flat timing (worst 0.4 ps)
    FLOORPLAN CHECK PASSED: 17 of 18 items, 1 not checked on this database
    SLVT SHARE PASSED: 1.31% of 108699 logic cells, limit 25.0%
    FOURSTATE PASS: 400 cycles checked    (RTL)
    FOURSTATE PASS: 200 cycles checked    (final netlist)
    DIVCLK PASS: 134 clk_div2 and 90 clk_div4 edges checked after 17 resets

The clock reports at SS and FF are those of route-14 line for line
(runs/route-14.rst, section 4): means 335.9, 389.2 and 386.0 ps at SS,
skews 58.2, 38.8 and 73.7 ps at SS and 39.1, 35.8 and 75.3 ps at FF,
clk_core's input port registers -16.8 to +7.8 ps at SS and -12.3 to
+5.9 ps at FF. The crossing report (doc/crossing_report.rst, written by
this run) puts the crossing pairs from +26.1 to +75.9 ps (clk_core to
clk_div2) and down to -73.9 ps (clk_div4 to clk_core) at SS, within
+58.6 and -57.2 ps at FF; every direction is timed and none is cut.
The floorplan check's item left out is utilization near 46%, which it
judges on the placed database only (95.57% here, fill included); the
placed database passed it in CI's test target (ci-17: 45.85%). The views in
build/pcs_rx/views were written by this run from the final database.

5. Release run
==============

With the pending file empty (ca6d30f), ``signoff run
signoff/pcs_rx.toml -D results=build/pcs_rx -j 4 --release --out
build/signoff/release`` ran in the same clone on the same final
database, beside the make run's sign-off, with the locked files linked
beside the clone (a first start without them, which read lock as not
applicable, was stopped at once and started again):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 4912 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pcs_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of section 3 passed again. The release run's rtl check
adds a random comparison, "0 differences from the RTL in 64 random
runs of 20000 cycles", and its record check compared the run's
figures with the runs/signoff.csv that the make run had just written.
report.json says verdict PASS, release true, nothing left out.
Release 1.0 is the design and flow of commit ca6d30f, and this record
is in commit 63e8934. A tag v1.0 was set on that commit in the working
repository, but tags do not travel with the repository, so the release
is named by its commits.
