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
globally routed database, runs/route-20/units.png on route-20's
trim pass database, runs/route-21/units.png on route-21's final
database (not signed off), runs/clean-4/units.png on clean-4's
routed split database, and runs/clean-5/units.png on clean-5's final
database, main's layout (18b1d75, SIGNOFF FAIL).

## Releases

Each release is named by the commit of its design and flow and the
commit that records it, since tags do not travel with the repository.

**The design is not signed off.** Release 1.0's `make signoff` (run
clean-1) gave SIGNOFF PASS while its own clock report failed a divided
clock only below 385 ps; held to the specification's windows (pcs_rx
Interface Specification, section 1.2) that clock report fails, and
release 1.0 also carries the LANE_STATUS fault of a disabled lane.
Release 1.2's layout (route-21) and main's layout (clean-5, 18b1d75)
fail sign-off on the misses that signoff/pending lists. Release 1.0 stays buildable from main by
checking out its commit, and the hand-off views in hand are its own.

| Release | Design and flow | Recorded in | State |
|---|---|---|---|
| 1.0 | ca6d30f | 63e8934 | not signed off: its divided clocks' insertion means (389.2 and 386.0 ps at SS) lie under the specification's window of 395 to 445 ps, and a disabled lane's LANE_STATUS keeps its skew field. One `make signoff` on a clean checkout (clean-1) gave SIGNOFF PASS and `signoff run --release` on its final database passed (29 checks) while its clock report's divided floor was 385 ps |
| 1.1 | main | not yet | set aside until release 1.2 is signed off: lane fences, held ECO routes, port pass before the settle pass, for one clean `make signoff` within four hours; attempts 1 (clean-2, 7b6437c) and 2 (clean-3, f71c1d3) of 3 stopped in detailed routing on lane 0's channel; fences at 0.50 with the ring node's own fence (4ad9606) route with no violation (route-17) and are main's floorplan |
| 1.2 | main (2f5c68b, 5bbc7b3; ECO stage of route-21, bb7e4b7 to c92d15d) | not yet | not signed off: the skew clear of a disabled lane and the specification's insertion windows. Its third layout (route-21: route-17's routed database, route-20's split pass, ECO passes of bb7e4b7 to c92d15d) passes the clock report at SS and FF on the trim pass's database and meets every insertion window on the final one (354.0, 412.2, 409.0 ps), but sign-off says SIGNOFF FAIL on the final database: signal slew (312 pins over 320 ps at SS, after the slew pass's whole-database route), clock slew (58 pins over 60 ps at TT) and hold (-9.2 ps at FF on 5 endpoints); its clock report misses one crossing pair at SS (-81.7 ps) that the port pass made. The misses stand in signoff/pending |

Release 1.0's full-size layout was built by one `make signoff` on a
clean checkout (run clean-1, runs/clean-1.rst, whose sign-off run wrote
runs/signoff.csv then; that file now holds clean-5's run). That run spanned two sessions and was pulled forward
between them (section 1 of its record); no stage whose inputs changed
was kept. Its final
database is route-14's, byte for byte. The table below gives release
1.0's figures, from runs clean-1 and route-14 on the design and flow of
commit ca6d30f, except where a row names a later run; the CI row's
first figure is ci-36's (b9f2f03). Main's RTL, clock windows and flow
have changed since (section Closed and open). Where a row gives release
1.2's layout, the figure is route-21's final database (ECO code bb7e4b7
to c92d15d); where it gives main's layout, it is clean-5's final
database (18b1d75, make signoff on a clean clone). Sign-off passes
neither; release 1.0's figures stay until a later layout passes.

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
| Insertion at SS | clk_core 325 to 375 ps, divided 395 to 445 ps (means) | release 1.0 misses it: 335.9, 389.2, 386.0 ps; release 1.2's layout meets it: 354.0, 412.2, 409.0 ps on route-21's final database (not signed off) | clean-1 clock report, route-21 clock report on final.odb |
| Skew within each domain | at most 80 ps | 58.2, 38.8, 73.7 ps at SS; 39.1, 35.8, 75.3 ps at FF (route-11: clk_div4 86.9 at SS, 94.9 at FF); release 1.2's layout (route-21's final database): 72.2, 32.5, 66.4 and ring_clk 38.4 ps at SS, 50.0, 27.9, 69.0 and 32.3 ps at FF (route-20's trim database: 81.8 and 80.7 at SS, clk_div4 90.9 at FF); main's layout misses it at SS (clean-5's final database, 18b1d75, as clean-4's): clk_core 84.1 ps (302.0 to 386.1 ps), clk_div2 45.5, clk_div4 92.3 ps (377.4 to 469.7 ps), ring_clk 44.9 ps | clean-1 clock report, route-21 clock report, clean-5 clock report at SS |
| Skew at crossing register pairs | at most 80 ps | +75.9 and -73.9 ps at SS, +58.6 and -57.2 at FF (route-11: +83.7 at SS); release 1.2's layout misses it at SS by one pair: +74.0 and -81.7 ps at SS (g_lane[2]'s word_valid against reset_q[2], made by the port pass), +48.7 and -78.6 ps at FF; route-21's trim database: +73.4 and -70.7 ps at SS | clean-1 crossing report, route-21 clock and crossing reports |
| Port registers from their clock's mean | within 25 ps | clk_core inputs -16.8 to +7.8 ps at SS (route-13: +27.2, lane 5), -12.3 to +5.9 at FF; mac_strobe -15.3; clk_div4 -3.7 to +14.2; release 1.2's layout: clk_core inputs -12.6 to +13.7, mac_strobe -18.5, clk_div4 -13.8 to +16.5 ps over both corners | clean-1 clock report, route-21 clock report |
| Clock slew | at most 60 ps at TT | 52.0 ps, no clock pin over; release 1.2's layout misses it: 98.6 ps, 58 pins over; main's layout misses it: 68.37 ps, 22 pins over (clean-5) | clean-1 sign-off, route-21 sign-off, clean-5 sign-off |
| Signal slew | at most 320 ps | no pin over at SS, TT or FF, worst 0.300 ns at SS (route-12: 5 pins at SS, 0.342 ns); every input buffered; release 1.2's layout misses it: 312 pins over at SS, worst 1.042 ns; main's layout misses it: 312 pins over at SS, 202 at TT, 183 at FF, worst 1.003 ns (clean-5) | clean-1 sign-off, route-21 sign-off, clean-5 sign-off |
| Setup | 0 ps | +7.8 (SS), +298.4 (TT), +366.5 ps (FF); shift +5,081 ps at SS (route-11: -6.4 at SS); release 1.2's layout: +65.0 (SS), +316.1 (TT), +385.4 ps (FF) | clean-1 sign-off, route-21 sign-off |
| Hold, func mode | 0 ps | +31.1 (SS), +17.6 (TT), +7.9 ps (FF); output hold +38.1 ps at FF; release 1.2's layout misses it at FF: -9.2 ps on 5 endpoints (+20.6 at SS, +5.6 at TT); main's layout misses it at FF: -7.6 ps on 1 endpoint (clean-5) | clean-1 sign-off, route-21 sign-off, clean-5 sign-off |
| Hold, shift mode | 0 ps | +31.1 (SS), +17.6 (TT), +7.9 ps (FF); output hold +9.2 ps at FF; release 1.2's layout misses it at FF: -9.2 ps on 5 endpoints; main's layout misses it at FF: -7.6 ps on 1 endpoint (clean-5) | clean-1 sign-off, route-21 sign-off, clean-5 sign-off |
| Global route overflow | 0 | clean-5: 0; clean-4: 0; route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | clean-5, clean-4, route-9 records |
| Detailed route | no violation | clean-5 (18b1d75): none after drt (2,213 s at 14 threads, 12 iterations) and after every ECO route from the split pass to the electrical pass (one DRT-1231 restart in the trim route, ended by the retry); clean-4 (bedd502): none after drt (3,406 s at 14 threads, 12 iterations); clean-1: none after drt (4,507 s at 10 threads) and after each of its nine ECO routes (five DRT-1231 restarts in the SS, FF, shift and trim routes, each ended by the retry); route-14: none after the port route (22 nets, one try) | clean-5, clean-4, clean-1, route-14 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | clean-1 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | clean-1 sign-off |
| Power | reported | 64.96 mW at TT | clean-1 sign-off |
| IR drop | at most 3% per rail | 1.10% VDD (7.68 mV), 1.02% VSS | clean-1 sign-off |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; PASS at SS and FF; fails on the cut SDC as it should | clean-1 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF | clean-1 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on clean-1's final netlist (1,244 cycles) | clean-1 |
| Four-state simulation | no unknown control output after reset | RTL and clean-1's final netlist pass | clean-1 |
| CI | about 20 minutes | 562 s on a clean clone of b9f2f03 on the idle machine (ci-36); 576 s on a clean clone of f272384 on the idle machine (ci-35); 1,045 s on a clean clone of 8183c71 beside clean-5's electrical pass route (ci-34); 1,020 s on a clean clone of 6235725 beside clean-4's sign-off run (ci-33); 1,234 s on a clean clone of 259da30 beside clean-4's electrical pass route (ci-32); 1,281 s on a clean clone of bd0b914 beside clean-4's shift pass (ci-31); 1,436 s on a clean clone of 93e6654 beside clean-4's split pass route (ci-30); 840 s on a clean clone of c998809 beside clean-4's placement (ci-29); 436 s on a clean clone of 1000a7a on the idle machine (ci-28); 436 s on 1739d28 (ci-27); 812 s on c9cd08d beside a route trial (ci-26); 512 s on c92d15d beside an ECO route (ci-25); 405 s on a clean clone of e109f0d and 409 s on 80319ed (ci-24); 403 s on e191bf6 beside an ECO pass (ci-23); 489 s on a clean clone of addf16b on the idle machine (ci-22); 700 s on dea70c1 on three cores (ci-21); 1,015 s on 92aa229 beside a flow run (ci-20); release 1.0: 891 s on e5beacb (ci-17) | ci-36, ci-35, ci-34, ci-33, ci-32, ci-31, ci-30, ci-29, ci-28, ci-27, ci-26, ci-25, ci-24, ci-23, ci-22, ci-21, ci-20, ci-17 |

## Closed and open

Figures below name their runs: clean-5 (18b1d75, a clean clone with
bd0b914's design and flow), ci-34 (8183c71), ci-35 (f272384), ci-36 (b9f2f03), clean-4 (bedd502 through the split
pass's held retry, 93e6654 from the split pass to the shift pass's
stop, bd0b914 from the shift pass on), ci-31 (bd0b914), ci-32 (259da30), ci-33 (6235725), clean-2 (7b6437c), clean-3 (f71c1d3,
resumed on 2ffe96b), route-17 (4ad9606 through detailed routing,
cef25d4 after), route-18 (774e6ef), route-19 (c799f9d), route-20
(route-17's routed database, ECO passes on fefc442 to bf52935, each
pass's commit in its record), route-21 (route-20's split database, ECO
passes on bb7e4b7, fe10114, 98c57ef and c92d15d, each pass's commit in
its record; main's later port list, 378e1dc, has not run), ci-29
(c998809), ci-30 (93e6654), ci-25
(c92d15d), ci-26 (c9cd08d), ci-27 (1739d28), ci-28 (1000a7a), ci-20
(92aa229), ci-21 (dea70c1), ci-23 (e191bf6), ci-24 (e109f0d and 80319ed), and place-3, route-15, route-16, hold-1 and
cts-1 as before.

Closed on main:

- A disabled lane reads LANE_STATUS 0, its skew field included (pcs_rx Interface Specification, section 4.4). The skew field clears while the lane is not active (2f5c68b). The bench disables lanes of aligned ports with nonzero skew in its reset_cycles run and requires the whole LANE_STATUS of a disabled lane to read 0000 and its BAD_HEADER and BIP_ERRORS to read 0 in every run; on the RTL before the change it fails (reset_cycles, lock and resets), and on main it passes (ci-20, ci-21).
- The flow, the ECO's clock check and the clock report hold the specification's insertion windows (pcs_rx Interface Specification, section 1.2): clk_core 325 to 375 ps and the divided clocks 395 to 445 ps, means at SS. The tree aims at 360 and 415 ps on the placement estimate (5bbc7b3), and the ECO's slow pass pads the divided clocks up to their window and each lane's clk_core gates to the crossing target, with up to five pad stages (cef25d4).
- Lane placement: each lane is fenced in its own column during global placement, up to a height that holds its grown cells at 0.50 density, and the ring node has a fence of its own over the strip west of lane 0 (4ad9606). 95.0 to 96.3% of each lane's cells lie in its column at placement (release 1.0: 15.0 to 90.7%), every PMA input register within 33.3 um of its pin, and the south 30 um of the channels hold 63 to 78% of their rows at global route. Detailed routing ends with no violation after 11 iterations in 2,425 s at 12 threads (route-17). At 0.65 density lane 0's channel was packed to 91 to 95% and did not route (clean-2, clean-3). The floorplan check holds the lane share (at least 90%) and the register distance (at most 50.66 um), and its bad-input test fails a moved lane on exactly those items.
- An ECO pass that changes nothing saves its database without a route, and its summary now prints eco_route.sh's line that the route was skipped (bedd502): on 3c6338a the summary found no line in that route log and its status ended `make signoff` after a port pass that changed nothing. A route log without a summary line, or a missing one, still fails the recipe. check-eco-summary, first in `make test`, runs the summary on such a pass's logs (tests/cases/eco_summary) and on the two bad cases, and fails on the summary before bedd502 (c998809, ci-29). No pass of clean-4 or clean-5 changed nothing, so the fix has met such a pass only in check-eco-summary; on every pass of clean-5 the summary printed the route's lines.
- ECO hold limits (bd0b914): the shift pass's limit is 800 cells. Clean-4's shift pass added 629 and stopped on the limit of 600: 253 of its 499 endpoints under the margin were pma_data inputs into lane registers, which shift mode budgets at scan_clk's mean arrival while the slow pass's lane pads (41 to 63 ps) put the lane registers later (runs/clean-4.rst, section 5). The limits are set in eco.tcl, their only reader, so a change to one no longer rebuilds the tree.
- ECO routes: a pass of at most 2,000 changed nets is routed with every kept wire held as a fixed special wire and the stored access points reused (route-15). A held route that ends with violations is routed again as a whole database in a new session (93e6654): the second held route with every net within 2 um of the violations freed did not converge in clean-4's split pass (4 shorts, 823 nets freed, 17,734 violations after its first iteration and 2,407 after its thirteenth, stopped after 2 hours 40 minutes at 14 threads). A resized cell takes a placed twin's access points, as a new cell does, and a cell without a placed twin sends the route to the whole database (c92d15d): route-21's slew pass had stopped on DRT-0218 at cells that kept their old master's access points.
- Clock branch wires through the ECO (038584b): a pass that leaves a clock branch net's pins and cells alone keeps its wires, its M1 and M2 shapes being placement blockages while the pass legalizes its cells. In route-21 no kept branch net lay under a changed cell in any pass, and the west half of clk_div4's north-band branch arrived 29 to 35 ps earlier than in route-20's slow pass.
- The trim pass's clock repeaters are chosen before its pads, at 40 um for the synchronous trees, with the registers below them left out of the pads' measures (fe10114); the lane crossing pads stay within 60 ps of clk_core's floor (038584b). On route-21's trim database the clock report passes at SS and FF: means 354.1, 411.8, 408.6 ps; skews 72.5, 32.2, 67.8 and ring_clk 37.8 ps at SS, 50.1, 28.0, 65.1 and 32.4 at FF; crossing pairs +73.4 to -70.7 ps at SS; port registers within 25 ps.
- Port pass: the list moves the port registers of a late register's leaf, not every port register two levels up (route-20 had listed 605 for a few late ones), its hold limit is 1,000 since it mends the trim's hold at FF too (399 buffers in route-21), and a pad left driving nothing once its register moves is taken out (038584b, 14cda8c, 98c57ef).
- Clock mends on the extracted wires (route-20): the split pass groups the inputs of a far-spread branch net in any tree, ring_clk's included (ring_clk's clknet_1_1_0 drove 27 leaf buffers over 109 um), and feeds a divided clock's late branch from an earlier stage of its pad chain (clk_div4's north-band branch, 62.8 ps); ring_clk's spread fell from 224.5 to 95.4 ps on the split database, to 65.8 ps after the slow pass's leaf pads, and to 40.3 ps at SS and 37.1 ps at FF after the trim pass's (bf52935), with its port registers within 20 ps of its mean. On the trim pass's database every insertion mean lies in its window (354.9, 407.8, 423.1 ps).
- DRT-1231: the stops of clean-1 came from the whole-database route, which recomputes pin access and rips up untouched scan nets (route-15, section 5). A held route cannot stop so; a whole-database route still can, and its restart is reported as a failure.
- Hold buffers: release 1.0's 12,115 hold buffers are classed by stage and path (hold-1).
- The documents close the points that a reader of the interface specification had to guess, and state the insertion target once, in the interface specification, section 1.2.

Open:

- `make signoff` of main on a clean checkout ends with a verdict: SIGNOFF FAIL. Clean-5, a clean clone of 18b1d75 (bd0b914's design and flow) at 14 threads with an empty build folder and no stop (runs/clean-5.rst, 6 hours 6 minutes), built every stage and every ECO pass with no routing violation, the GDS and views, then ran the whole sign-off (24 checks passed; runs/signoff.csv) and every own check. Misses, each a row of signoff/pending: signal slew over 320 ps on 312 pins at SS (worst _103358_/A2 1.003 ns) and one pin's capacitance 51.77 fF against 46.08 fF (electrical); hold -7.6 ps at FF on one scan endpoint in the deskew control (slack); clock slew 68.37 ps at TT on 22 of 16,701 pins against 60 ps (clocks); and the own clock report at SS, skews of 84.1 ps on clk_core and 92.3 ps on clk_div4 against 80 ps (it passes at FF). Every other own check passes. No pass of the run changed nothing, so bedd502's summary has met a skipped route only in check-eco-summary. The hand-off views in hand stay release 1.0's (ca6d30f).
- signoff/pending holds clean-5's three sign-off misses (electrical, slack, clocks) and four rows of the project's own: release 1.0's divided insertion under the specification's window (clean-1), release 1.2's clock report pair and sign-off misses on route-21 (below), and the clock report's skew misses at SS on main's layout (clean-5, above).
- Release 1.2's layout, third attempt (route-21, the last of three after route-17 and route-20): sign-off says SIGNOFF FAIL on its final database, with 25 checks passed and three failed (route-21, section 11). Signal slew: 312 pins over 320 ps at SS, worst wire1972/A at 1.042 ns; the slew pass sized 135 drivers and its route of the whole database took net1973 from 104 to 369 um, and 138 nets were over 304 ps before it, 33 of them beyond what their largest driver could mend. Clock slew: 98.6 ps at TT on 58 pins against 60 ps. Hold: -9.2 ps at FF on 5 scan endpoints in the crossbar. The own clock report passes at FF and misses at SS one crossing pair, -81.7 ps, which the port pass made by moving lane 2's word_valid register 26 ps earlier; 378e1dc's port list leaves such a register and has not run in a chain. The next layout needs the last passes' routes held rather than whole, long nets mended on their extracted wires by buffers at their far loads rather than by larger drivers, and 378e1dc's list (route-21, section 12). The three layouts this release was given are spent; its layout stays open, with these misses in signoff/pending.
- Release 1.2's second layout (route-20), for the record: on the trim pass's database of bf52935 its clock report fails at SS with 5 misses and at FF with 4 (route-20, section 8): clk_div4 spreads over 80.7 ps at SS and 90.9 ps at FF, its pairs with clk_core reach -89.3 ps at SS and -91.9 ps at FF and with clk_div2 -88.1 ps at FF, and its output port registers lie -25.8 to +32.1 ps from its mean, all from clk_div4's north-band branch of seven buffer levels whose leaves spread over 90 ps by themselves on the routed wires; clk_core spreads over 81.8 ps at SS, since the trim pass's lane pads, judged by their own delay without the new wires, give up to 14 ps more than wanted, and a lane input register lies +32.9 ps from its mean. The port pass of the earlier trim (eb384d9) listed 617 registers, 605 of them whole clk_div4 output groups below two level-3 nets, added 779 hold buffers and stopped on its limit of 300; the passes after the trim have not run on bf52935. No sign-off verdict exists. The ECO passes also route again that branch's clock nets when they touch them, onto longer wires and lower layers (clknet_0_clk_div4_root_regs, touched by the slow pass: 137 um and 51 vias before, 187 um and 139 vias with 76 um on M2/M3 after; 36.0 to 53.7 ps of wire delay against 4.9 to 5.2 ps on the tree's estimate), while untouched clock nets keep their wires. Route-21 then read that branch on the tree stage's estimate, found it balanced there, and took the part of that plan that keeps the clock tree's wires through the ECO's passes (route-21, section 1).
- The ECO stage's time: every route of route-21's passes but the settle pass's ended as a whole-database route; their logged times from the slow pass add up to about 2 hours 50 minutes at 14 threads (route-21, section 13), and sign-off with the own checks took about 33 minutes. The four-hour aim for one clean `make signoff` depends on these routes.
- Release 1.1, set aside until release 1.2 is signed off: one clean `make signoff` within four hours. Attempts 1 and 2 of 3 stopped in detailed routing on lane 0's channel (clean-2, clean-3); the third is left, on main's flow. Through global route clean-3 took 1,973 s at 12 threads and route-17's detailed route 2,425 s, and route-21's ECO passes from the slow pass on about 2 hours 50 minutes at 14 threads, its GDS and views about 4 minutes and sign-off with the own checks about 33 minutes; the split pass and a clean run of the whole chain have no time yet.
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

It runs the check of the ECO passes' summary on the logs of
tests/cases/eco_summary (a pass whose route was skipped passes, a route
log without a summary line or a missing log fails), the reference
model's self-check, the four-state simulation of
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
at 6 cores) and the own checks (about 50 minutes). At 14 threads
on an otherwise idle machine (run clean-5, 18b1d75) the stages through
detailed routing took 4,058 s (drt 2,213 s), the ECO passes' routes
9 to 34 minutes each, through the GDS 5 hours 15 minutes, and the whole
`make signoff` 6 hours 6 minutes. Started again after a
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
