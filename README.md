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
picture in runs/route-4/final.png.

Sign-off says **SIGNOFF PASS** on the full-size layout built by one
`make signoff` on a clean checkout (run clean-1, runs/clean-1.rst,
whose sign-off run wrote runs/signoff.csv): every stage from synthesis
to the GDS and the views was built in a clean clone, and the whole
sign-off and every own check ran on its final database. That run
spanned two sessions and was pulled forward between them (section 1 of
its record); no stage whose inputs changed was kept. Its final
database is route-14's, byte for byte: route-13's final database
through the new port pass, which moved lane 5's 33 input port
registers one clock buffer level earlier and brought the last own
target in (clk_core's input port registers from +27.2 to +7.8 ps of the
mean at SS, limit 25). Release 1.0 is made from the design and flow of commit ca6d30f: a sign-off run with the release bars on the same database passed every check (29, lock and record among them) with nothing open, and tag v1.0 marks the commit that records it. Each figure below names its run
and commit; the figures come from runs clean-1 and route-14, on the design and
flow of commit ca6d30f; the CI figure is ci-17's.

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
| Insertion at SS | clk_core 325 to 350 ps, divided 385 to 420 ps (means; the divided floor was 395 ps until 084cb92) | 335.9, 389.2, 386.0 ps, extracted | clean-1 clock report |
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
| CI | about 20 minutes | 891 s on a clean clone of e5beacb (ci-17); 882 s on a63e8d2 on an idle machine (ci-15) | ci-17, ci-15 |

## Closed and open

Closed in this round, each with its run:

- Port registers: lane 5's 33 word and word_valid registers, the input port registers behind the lane pads that bring lane 5's crossing pairs within 80 ps, lay up to +27.2 ps from clk_core's mean at SS against the plan's 25 ps (route-11 and route-12 tried pads). A port pass after the slew pass lists the port registers over 20 ps late at SS, gives their group a leaf of its own one buffer level higher below the same clock gate, repairs hold at FF (9 buffers) and routes only the changed nets: -16.8 to +7.8 ps at SS, -12.3 to +5.9 ps at FF (route-14, clean-1).
- One `make signoff` on a clean checkout gives SIGNOFF PASS and every own check passes on its final database (clean-1).
- Release 1.0: `signoff run --release` on clean-1's final database, with the pending list empty, says SIGNOFF PASS (29 checks); tag v1.0 (clean-1, section 5).
- Earlier rounds: signal slew with the slew pass (route-13); setup at every corner, the crossing pairs within 80 ps at SS and FF, clk_div4's skew within its domain and mac_strobe's register within 25 ps of the mean (route-12); hold in both modes at every corner, output hold included, and clock slew at TT (route-11); test_mode and scan_en slew, buffered inputs (route-10); routability-driven placement and a clean detailed route (route-9); insertion windows on extracted wires; every model arc within 0.4 ps of flat timing; register twins removed (rtl-2); parasitics, power and IR drop measured; CI within its aim.

Open:

- `make signoff` from a clean checkout takes longer than one session: its stages through the GDS took 8.75 hours at 10 threads in clean-1 (nine ECO routes, 1,291 to 4,360 s each), and sign-off with the own checks about 1.5 hours more. Clean-1 was resumed across a session end.
- The ECO's routes restart on pins without access point (DRT-1231): five times in clean-1 (once in the SS, FF and trim routes, twice in the shift route), each time on a register's scan input (SI or SE); cause not found; the retry in a new session, with that net routed again, ends each with 0 violations.
- The port pass repairs hold before its own route, on the old wires of the leaves that lose registers: lane 5's leaf 6, routed again, reaches gearbox.block[21] 4.1 ps later at FF, and that scan path's hold is +7.9 ps, under the pass's 10 ps margin though positive (clean-1, section 3).
- eco.tcl's list of passes ends with the slew pass; the port pass runs through it as that pass at FF with FLOW_LAST=ports (flow/eco_slew.tcl), since a change to eco.tcl reruns the whole ECO chain. It gets its own name in eco.tcl at the next change that reruns the chain.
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
the floorplan check, and, after scan stitching on the globally placed
database, the sign-off early check on it.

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
