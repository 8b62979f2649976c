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
own column during global placement and keeps the strip west of lane 0
for the ring node, as runs/route-17/units.png shows on route-17's
globally routed database.

## Releases

Each release is named by the commit of its design and flow and the
commit that records it, since tags do not travel with the repository.
Release 1.0 is the signed-off design and stays buildable from main by
checking out its commit.

| Release | Design and flow | Recorded in | State |
|---|---|---|---|
| 1.0 | ca6d30f | 63e8934 | signed off: one `make signoff` on a clean checkout (clean-1) gives SIGNOFF PASS and every own check passes; `signoff run --release` on its final database passes (29 checks). Two faults were found in it since: a disabled lane's LANE_STATUS keeps its skew field, and its divided clocks' insertion means (389.2 and 386.0 ps at SS) lie under the specification's window of 395 to 445 ps, which its clock report did not hold |
| 1.1 | main | not yet | in progress: lane fences, held ECO routes, port pass before the settle pass, for one clean `make signoff` within four hours; attempts 1 (clean-2, 7b6437c) and 2 (clean-3, f71c1d3) of 3 stopped in detailed routing on lane 0's channel; fences at 0.50 with the ring node's own fence (4ad9606) route with no violation (route-17) |
| 1.2 | main (2f5c68b, 5bbc7b3, on the flow of cef25d4) | not yet | in progress: the skew clear of a disabled lane and the specification's insertion windows; its layout (route-17) routes with no violation, but ring_clk spreads over 224.5 ps on its extracted wires against 80 ps, so it cannot be signed off; no sign-off verdict exists |

Sign-off says **SIGNOFF PASS** on the full-size layout of release 1.0,
built by one `make signoff` on a clean checkout (run clean-1,
runs/clean-1.rst, whose sign-off run wrote runs/signoff.csv). That run
spanned two sessions and was pulled forward between them (section 1 of
its record); no stage whose inputs changed was kept. Its final
database is route-14's, byte for byte. The table below gives release
1.0's figures, from runs clean-1 and route-14 on the design and flow of
commit ca6d30f, except where a row names a later run; the CI figure is
ci-22's. Main's RTL, clock windows and flow have changed since (section
Closed and open), and the new layout's figures replace these once its
sign-off run passes.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | clean-1 sign-off bench (RTL e348b71) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3 (lines 99.5%, branches 99.0%), 2 of 2 items (96.7% and 95.0% caught; survivors 19 and 109 listed since bench-3); main's bench, with the disabled-lane checks: 17 of 17, 3 of 3, 2 of 2 (ci-20) | clean-1 sign-off bench (RTL e348b71), ci-20 |
| Final netlist against the RTL | proved | pass on clean-1's final netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | clean-1 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | clean-1 sign-off (RTL e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on clean-1's final netlist (134 and 90 edges after 17 resets); bad divider caught | clean-1, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 108,699 placed cells in clean-1's final database, 15,029.5 um2 | clean-1 sign-off |
| SLVT share | at most 25% of cells | 1.31% of 108,699 logic cells (route-13: 1.30%) | clean-1 |
| Insertion at SS | clk_core 325 to 375 ps, divided 395 to 445 ps (means) | release 1.0 misses it: 335.9, 389.2, 386.0 ps; route-17's slow pass expects 369.4, 407.2, 409.9 ps after its pads (304.1, 370.4, 410.0 before them, extracted); no final figure yet | clean-1 clock report, route-17 slow pass |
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
| CI | about 20 minutes | 489 s on a clean clone of addf16b on the idle machine (ci-22); 700 s on dea70c1 on three cores (ci-21); 1,015 s on 92aa229 beside a flow run (ci-20); release 1.0: 891 s on e5beacb (ci-17) | ci-22, ci-21, ci-20, ci-17 |

## Closed and open

Figures below name their runs: clean-2 (7b6437c), clean-3 (f71c1d3,
resumed on 2ffe96b), route-17 (4ad9606 through detailed routing,
cef25d4 after), route-18 (774e6ef), route-19 (c799f9d), ci-20
(92aa229), ci-21 (dea70c1), and place-3, route-15, route-16, hold-1 and
cts-1 as before.

Closed on main:

- A disabled lane reads LANE_STATUS 0, its skew field included (pcs_rx Interface Specification, section 4.4). The skew field clears while the lane is not active (2f5c68b). The bench disables lanes of aligned ports with nonzero skew in its reset_cycles run and requires the whole LANE_STATUS of a disabled lane to read 0000 and its BAD_HEADER and BIP_ERRORS to read 0 in every run; on the RTL before the change it fails (reset_cycles, lock and resets), and on main it passes (ci-20, ci-21).
- The flow, the ECO's clock check and the clock report hold the specification's insertion windows (pcs_rx Interface Specification, section 1.2): clk_core 325 to 375 ps and the divided clocks 395 to 445 ps, means at SS. The tree aims at 360 and 415 ps on the placement estimate (5bbc7b3), and the ECO's slow pass pads the divided clocks up to their window and each lane's clk_core gates to the crossing target, with up to five pad stages (cef25d4).
- Lane placement: each lane is fenced in its own column during global placement, up to a height that holds its grown cells at 0.50 density, and the ring node has a fence of its own over the strip west of lane 0 (4ad9606). 95.0 to 96.3% of each lane's cells lie in its column at placement (release 1.0: 15.0 to 90.7%), every PMA input register within 33.3 um of its pin, and the south 30 um of the channels hold 63 to 78% of their rows at global route. Detailed routing ends with no violation after 11 iterations in 2,425 s at 12 threads (route-17). At 0.65 density lane 0's channel was packed to 91 to 95% and did not route (clean-2, clean-3). The floorplan check holds the lane share (at least 90%) and the register distance (at most 50.66 um), and its bad-input test fails a moved lane on exactly those items.
- ECO routes: a pass of at most 2,000 changed nets is routed with every kept wire held as a fixed special wire and the stored access points reused (route-15). A held route that ends with violations is routed again as a whole database, as route-17's split pass was (3 violations after 20 held iterations, then 0 in 1,366 s in all).
- DRT-1231: the stops of clean-1 came from the whole-database route, which recomputes pin access and rips up untouched scan nets (route-15, section 5). A held route cannot stop so; a whole-database route still can, and its restart is reported as a failure.
- Hold buffers: release 1.0's 12,115 hold buffers are classed by stage and path (hold-1).
- The documents close the points that a reader of the interface specification had to guess, and state the insertion target once, in the interface specification, section 1.2.

Open:

- signoff/pending holds two rows of the project's own: release 1.0's divided insertion under the specification's window (clean-1) and route-17's ring_clk and clk_div4 spreads (below).
- Release 1.2's layout (route-17): ring_clk spreads over 224.5 ps and clk_div4 over 114.2 ps on the split pass's extracted wires, against 80 ps within each domain. The 0.50 fences narrow the north band, which stretches the status snapshots along the die, and the tree leaves ring_clk unbalanced among them (route-18: 96.5 ps on the tree's estimate without the ring node in the strip). On the routed wires one ring_clk branch net drives leaf buffers up to 88 um away and takes 296 ps to the farthest against 50 ps to the nearest; the trim pass's repeaters, which mend such nets, reach only the clk_core and divided trees, and no ECO pass pads ring_clk (route-17, section 5). The ECO stage was started again on cef25d4, whose pads reach the crossing target in every lane on the estimate, and was stopped in the slow pass's route, since this layout cannot meet the skew target; no sign-off verdict, clock report, crossing report or own check on route-17 exists. Fencing lane 0 alone at 0.50 (route-19) packed lanes 1 and 2 to 84 to 86% of their rows at placement, so main keeps route-17's fences, and the ring_clk tree over the status snapshots is the next item. Its stages through global route ran at 3 threads and the rest at 12, so a `make signoff` of the same commit at one thread count would not give it byte for byte, and main's flow differs from cef25d4 in comments of clocks.tcl and units.tcl.
- The ECO stage's time: route-17's slow pass touched 9,102 nets, so its route is a whole-database route (66,562 violations in its first iteration), and the split pass's held route ended with 3 violations and was routed whole again (1,366 s). The four-hour aim for one clean `make signoff` depends on the slow and FF passes' routes.
- Release 1.1: one clean `make signoff` within four hours. Attempts 1 and 2 of 3 stopped in detailed routing on lane 0's channel (clean-2, clean-3); the third is left, on main's flow. Through global route clean-3 took 1,973 s at 12 threads and route-17's detailed route 2,425 s, but the nine ECO passes, the GDS, the views and sign-off have no time on this flow yet.
- Clock tree decisions at the tree stage (root gates beside the multiplexer, port register leaves, leaf slew): a trial was taken out (cts-1), and the split, slow, trim and port passes stay after detailed routing.
- Bench weaknesses: in most runs a lane that is disabled has no counts, so the strict counter check bites only in lock with seed 3 and in reset_cycles; the skew check of an enabled lane accepts -2 to +2 blocks where section 4.2 gives 0 to +2; the LANE_STATUS check after ring_rst_n masks out marker lock, identity and skew; raw-frame writes in the ring test bypass the bench's copy of LANE_ENABLE; and every one of the 12 sign-off runs is taken, so the lane_disable case runs only inside reset_cycles.
- Two mutants survive and stay listed (19 and 109, since bench-3).

## RTL freeze

The RTL was frozen at commit 38bcccc, the RTL of runs route-2 to
route-4, and changed since in 637efa0 (review row C6), e348b71 (review
row C7) and 2f5c68b (the skew field of a disabled lane), each with its
reason in the commit message. Each passed the bench, mutants and
coverage. The outline stays the frozen 272.160 x 136.080 um
(die_area_um2 37,035.5), now at 45.87% utilization.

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
