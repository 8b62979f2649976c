# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![The final database, cells by unit](runs/route-14/units.png)

The picture shows the final database without wires (make unit-image on
route-14, the same layout as clean-1): the 16 macros in grey in the
south half, the keep-out square hatched red at the south-west corner,
and the cells coloured by unit. Lanes 0 to 7 are red, green, yellow,
blue, orange, purple, cyan and magenta, the crossbar and descrambler
history pink, the descrambler slots lime, the deskew control teal, the
register ring lavender and the output registers and buffers cream.
Route-4's final database is in runs/route-4/units.png and its routed
picture in runs/route-4/final.png. Main's flow fences each lane in its
own column during global placement, as runs/place-3/units.png shows.

## Releases

Each release is named by the commit of its design and flow and the
commit that records it, since tags do not travel with the repository.
Release 1.0 is the signed-off design and stays buildable from main by
checking out its commit.

| Release | Design and flow | Recorded in | State |
|---|---|---|---|
| 1.0 | ca6d30f | 63e8934 | signed off: one `make signoff` on a clean checkout (clean-1) gives SIGNOFF PASS and every own check passes; `signoff run --release` on its final database passes (29 checks) |
| 1.1 | main (flow of 7b6437c) | not yet | in progress: lane fences, held ECO routes, port pass before the settle pass; attempt 1 of 3 (clean-2, 7b6437c) stopped in detailed routing, not converging |

Sign-off says **SIGNOFF PASS** on the full-size layout of release 1.0,
built by one `make signoff` on a clean checkout (run clean-1,
runs/clean-1.rst, whose sign-off run wrote runs/signoff.csv). That run
spanned two sessions and was pulled forward between them (section 1 of
its record); no stage whose inputs changed was kept. Its final
database is route-14's, byte for byte. The table below gives release
1.0's figures, from runs clean-1 and route-14 on the design and flow of
commit ca6d30f; the CI figure is ci-17's. Main's flow has changed since
(section Closed and open), and its figures replace these once a clean
run of it passes.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | clean-1 sign-off bench (RTL e348b71) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3 (lines 99.5%, branches 99.0%), 2 of 2 items (96.7% and 95.0% caught; survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | pass on clean-1's final netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | clean-1 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | clean-1 sign-off (RTL e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on clean-1's final netlist (134 and 90 edges after 17 resets); bad divider caught | clean-1, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 108,699 placed cells in clean-1's final database, 15,029.5 um2 | clean-1 sign-off |
| SLVT share | at most 25% of cells | 1.31% of 108,699 logic cells (route-13: 1.30%) | clean-1 |
| Insertion at SS | clk_core 325 to 375 ps, divided 395 to 445 ps (means) | pending the new layout | clean-1 clock report |
| Skew within each domain | at most 80 ps | 58.2, 38.8, 73.7 ps at SS; 39.1, 35.8, 75.3 ps at FF (route-11: clk_div4 86.9 at SS, 94.9 at FF) | clean-1 clock report |
| Skew at crossing register pairs | at most 80 ps | +75.9 and -73.9 ps at SS, +58.6 and -57.2 at FF (route-11: +83.7 at SS) | clean-1 crossing report |
| Port registers from their clock's mean | within 25 ps | clk_core inputs -16.8 to +7.8 ps at SS (route-13: +27.2, lane 5), -12.3 to +5.9 at FF; mac_strobe -15.3; clk_div4 -3.7 to +14.2 | clean-1 clock report |
| Clock slew | at most 60 ps at TT | 52.0 ps, no clock pin over | clean-1 sign-off |
| Signal slew | at most 320 ps | no pin over at SS, TT or FF, worst 0.300 ns at SS (route-12: 5 pins at SS, 0.342 ns); every input buffered | clean-1 sign-off |
| Setup | 0 ps | +7.8 (SS), +298.4 (TT), +366.5 ps (FF); shift +5,081 ps at SS (route-11: -6.4 at SS) | clean-1 sign-off |
| Hold, func mode | 0 ps | +31.1 (SS), +17.6 (TT), +7.9 ps (FF); output hold +38.1 ps at FF | clean-1 sign-off |
| Hold, shift mode | 0 ps | +31.1 (SS), +17.6 (TT), +7.9 ps (FF); output hold +9.2 ps at FF | clean-1 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | clean-1: none after drt (4,507 s at 10 threads) and after each of its nine ECO routes (five DRT-1231 restarts in the SS, FF, shift and trim routes, each ended by the retry); route-14: none after the port route (22 nets, one try) | clean-1, route-14 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | clean-1 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | clean-1 sign-off |
| Power | reported | 64.96 mW at TT | clean-1 sign-off |
| IR drop | at most 3% per rail | 1.10% VDD (7.68 mV), 1.02% VSS | clean-1 sign-off |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; PASS at SS and FF; fails on the cut SDC as it should | clean-1 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF | clean-1 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on clean-1's final netlist (1,244 cycles) | clean-1 |
| Four-state simulation | no unknown control output after reset | RTL and clean-1's final netlist pass | clean-1 |
| CI | about 20 minutes | 891 s on a clean clone of e5beacb (ci-17); 882 s on a63e8d2 on an idle machine (ci-15); main's flow (that of 7b6437c): 1,076 s beside a flow run (ci-18) | ci-17, ci-15, ci-18 |

## Closed and open

Release 1.1 changes no target, limit, RTL or constraint, only how the
layout is reached. Its figures below come from runs place-3 (39809e0),
route-15 (7f9c10c and 7b6437c), clean-2 and ci-18 (7b6437c), route-16
(ed22a01, since reverted) and hold-1 and cts-1 (release 1.0's
databases). Landed on main so far, each with its run:

- Lane placement: each lane is fenced in its own column during global placement, up to a height that holds its grown cells at 0.65 density; 93.4 to 96.3% of each lane's cells lie in its column at placement against 15.0 to 90.7% in release 1.0, and the farthest PMA input register of a lane lies 4.7 to 21.8 um from its pin against 51.2 to 114.5 um (place-3). The floorplan check holds the lane share (at least 90%) and the register distance (at most 50.66 um), and its bad-input test fails a moved lane on exactly those items. The legalizer cannot keep the fences (its region check fails every cell of a fence's top row), so they steer global placement only.
- ECO routes: a pass of at most 2,000 changed nets is routed with every kept wire held as a fixed special wire and the stored access points reused, so the router runs no pin access and works only where the pass changed nets. Route-13's port pass routed in 285 s at 6 threads on a loaded machine against 644 s idle, with 0 violations and no untouched net changed (route-15). Larger passes (the slow and FF passes in clean-1) and held routes that end with violations are routed as a whole database.
- DRT-1231: the five stops of clean-1 came from the whole-database route, which recomputes pin access and rips up scan nets that the pass did not touch, not from the ECO's placement (route-15, section 5). A held route cannot stop so; the slow and FF passes, routed whole, still can, and their restart is reported as a failure.
- The port pass has its own name in eco.tcl and runs after the trim pass, and the settle pass repairs hold at FF on its routed wires, for the +7.9 ps scan path that clean-1's port pass left; no run has reached these passes yet. The views read the port table of flow/port_groups.tcl. The own checks of `make signoff` run beside the sign-off run.
- Hold buffers: release 1.0's 12,115 hold buffers are classed by stage and path: 3,219 mend clk_core to divided-clock paths, of which about 2,660 are owed to the divided trees arriving 26 to 34 ps after clk_core on average; 2,775 mend clk_div2 to clk_div4 paths and 2,386 scan inputs in the functional mode (hold-1).

Open:

- Release 1.1's first clean `make signoff` (clean-2, attempt 1 of 3, on 7b6437c) was stopped in its detailed route after 2.5 hours: from the 7th iteration on it held 483 violations, 467 of them in the south 10 um of lane 0's channel, where global placement had packed the fenced front end against the pins to 83% of the rows (91% after the hold stages) and the keep-out closes the west side on every signal layer. Up to global route the fenced placement had setup at +49.8 ps (clean-1 -16.3), 5,706 hold buffers against 8,817, no overflow and no 20 um square over 70% of its M2 to M5 tracks (hottest 67.4%, clean-1 81.8%), but 16% more routing demand. Two remedies failed: a density cap inside the fences made global placement diverge (GPL-0305), and fences sized at 0.50 density narrowed the north band and left 65 global route overflows at the corner of the keep-out and lane 0's macro (route-16). Main's flow is therefore 7b6437c's, and the lane 0 channel is the open item of the next attempt. No ECO pass, sign-off or total time of release 1.1's flow exists yet, so the four-hour aim is unmeasured.
- Clock tree decisions at the tree stage (the root gates beside the multiplexer, port register leaves, leaf slew): a trial was judged at the tree and global route and taken out, since with the root gates fixed clk_core would start near 340 ps ahead of the slow pass's lane pads and pass its 350 ps cap (cts-1). The split, slow, trim and port passes stay after detailed routing.
- Two mutants survive and stay listed (19 and 109, since bench-3).

## RTL freeze

The RTL was frozen at commit 38bcccc, the RTL of runs route-2 to
route-4. Two changes since then came from the sign-off RTL comparison:
the BIP check's copy of the marker's BIP field (637efa0, review row C6)
and the deskew control's four register twins (e348b71, review row C7).
Each passed the bench, mutants and coverage. The outline stays the
frozen 272.160 x 136.080 um (die_area_um2 37,035.5), now at 45.85%
utilization.

## Use

The test command, which CI runs through `.ci/run`, is

    make -j3 test

with 8 threads for each flow stage and 6 cores for each sign-off run
(THREADS and SIGNOFF_JOBS).

It runs the reference model's self-check, the four-state simulation of
the RTL in Icarus, the divided clock testbench on the RTL and on a bad
divider, `signoff run signoff/pcs_rx.toml --only
lock,design,bench,mutants,coverage` beside synthesis and placement, the
flow through global placement,
the floorplan check and its bad-input test, and, after scan stitching
on the globally placed database, the sign-off early check on it.

`make signoff` builds every stage from a clean checkout to the GDS
(synthesis, floorplan, power grid, placement, repair, scan, clock tree,
hold repair, global and detailed route, the ECO stage, GDS) and the
hand-off views, then runs the whole sign-off, which writes its figures
to runs/signoff.csv, and the own checks: scan
shift through every chain, the clock report (insertion windows, skew
within each domain and at the crossing pairs, port registers, at SS and
FF), the crossing report (doc/crossing_report.rst) and its bad-input
test, the views check against flat timing, the floorplan check on the
routed database, the SLVT share, the four-state simulation of the RTL
and of the final netlist, and the divided clock testbench on the final
netlist. Each of these ends in a pass or fail line and fails make. It
takes longer than a session: on a clean clone at 10 threads (run
clean-1) the stages through detailed routing took 1.8 hours (drt
4,507 s), the nine ECO passes' routes 21 to 73 minutes each, 8.75 hours
through the GDS in all, then the views, the sign-off run (51 minutes
at 6 cores) and the own checks (about 50 minutes). Started again after a
stop, make takes up at the first stage whose database is missing or out
of date. The release verdict comes from `signoff run
signoff/pcs_rx.toml -D results=build/pcs_rx --release` on the same
database, with signoff/pending empty.

Other targets: `make views` (abstract LEF, netlists, SPEF, Liberty for
SS, TT and FF, constraints and pin order in build/pcs_rx/views),
`make feed-points` (prints the IR feed points of signoff/pcs_rx.toml),
`make model` (the Murphi models), `make vectors` (checks the committed
vector cases against their generator). Each stage saves its database
and reruns only when the content of its inputs changes.

`build/` holds every result. Make it a link to a folder under /var/cache
to keep results between sessions.

## Tools

The project needs the machine's `signoff` command, which is its
sign-off, and Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make. `make model` needs rumur
(Debian package rumur).
