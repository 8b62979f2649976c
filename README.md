# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Route-11's final database, cells by unit](runs/route-11/units.png)

The picture shows route-11's final database without wires (make
unit-image): the 16 macros in grey in the south half, the keep-out
square hatched red at the south-west corner, and the cells coloured by
unit. Lanes 0 to 7 are red, green, yellow, blue, orange, purple, cyan
and magenta, the crossbar and descrambler history pink, the descrambler
slots lime, the deskew control teal, the register ring lavender and the
output registers and buffers cream. Route-4's final database is in
runs/route-4/units.png and its routed picture in runs/route-4/final.png.

The design is **not signed off**. Route-11 took route-9's routed
database (RTL e348b71, flow 0eaa36f) through the ECO of commits
04f022e, 2eb1c85 and 6fb8047 (a clock split pass routed and extracted
before the clock pads, then the slow, FF and shift passes, each on the
routed wires of the one before) to a final database, GDS and hand-off
views, and its sign-off run (runs/route-11.rst, section 6) wrote
runs/signoff.csv. Every sign-off check passes but two: setup misses by
6.4 ps at SS on one endpoint, and 99 pins are over the 320 ps slew
limit at SS. Hold is met in both modes at every corner, and clock slew
meets 60 ps at TT on every clock pin. Of the own checks, the crossing
pairs meet 80 ps at FF and in every lane at SS but reach +83.7 ps at SS
from a clk_core register outside the lanes, clk_div4's registers spread
over 86.9 ps, and clk_core's port registers lie up to 28.3 ps from its
mean. Each figure below names its run and commit; the figures are those
of the run records as of commit 1c427b7; the CI figure is ci-13's.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | sign-off bench on e348b71 (rtl8 run) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3, 2 of 2 items (survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | pass on route-11's final netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | route-11 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | route-11 sign-off (e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on route-11's final netlist (134 and 90 edges after 17 resets); bad divider caught | route-11, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 108,361 placed in route-11's final database | route-11 sign-off |
| SLVT share | at most 25% of cells | 1.27% (route-10: 0.91%) | route-11 |
| Insertion at SS | clk_core 325 to 350 ps, divided 385 to 420 ps (means; the divided floor was 395 ps until 084cb92) | 334.5, 389.5, 385.2 ps, extracted | route-11 clock report |
| Skew within each domain | at most 80 ps | 67.3, 40.4, 86.9 ps at SS; clk_div4 94.9 ps at FF, lane 5's split leaf (route-10: 32.6, 39.6, 77.9 at SS) | route-11 clock report |
| Skew at crossing register pairs | at most 80 ps | +83.7 ps at SS (clk_core to clk_div2, from a clk_core register outside the lanes); every lane within 80 at SS; every direction within 80 at FF, worst +78.0 (route-10: +84.9, -92.8 at SS, +86.2 at FF) | route-11 crossing report |
| Port registers from their clock's mean | within 25 ps | clk_core -16.7 to +26.9 ps (inputs), -28.3 ps (output) at SS, widened by the lane pads; clk_div4 -3.6 to +14.1 (route-10: within 14.4) | route-11 clock report |
| Clock slew | at most 60 ps at TT | 52.1 ps, no clock pin over (route-10: 66.7 ps, 12 pins) | route-11 sign-off |
| Signal slew | at most 320 ps | 99 pins over at SS, 13 at TT, 7 at FF, worst 0.427 ns on crossbar nets lengthened by later ECO routes (route-10: 514, 0.573 ns); every input buffered | route-11 sign-off |
| Setup | 0 ps | -6.4 ps at SS on 1 endpoint (lane 4's bad_header_count[14]); +290.8 (TT), +366.4 ps (FF); shift met | route-11 sign-off |
| Hold, func mode | 0 ps | +29.3 (SS), +17.1 (TT), +9.7 ps (FF) | route-11 sign-off |
| Hold, shift mode | 0 ps | +29.3 (SS), +17.1 (TT), +9.7 ps (FF); output hold +9.2 ps at FF (route-10: -54.9 on scan_out[6], -28.9 on the ring handshake) | route-11 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | route-11: none after each of its four ECO routes (four DRT-1231 restarts in all); route-9: none after pass 16 (4,807 s at 14 threads) | route-11, route-9 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | route-11 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-11 sign-off |
| Power | reported | 64.91 mW at TT | route-11 sign-off |
| IR drop | at most 3% per rail | 1.10% VDD (7.68 mV), 1.02% VSS | route-11 sign-off |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; FAIL on skew at SS (+83.7 ps) | route-11 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF | route-11 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on route-11's final netlist (1,244 cycles) | route-11 |
| Four-state simulation | no unknown control output after reset | RTL and route-11's final netlist pass | route-11 |
| CI | about 20 minutes | about 808 s on a clean clone of 35b108e (ci-13); 798 s on 24d6282 (ci-12) | ci-13, ci-12 |

## Closed and open

Closed in this round, each with its run:

- Hold in the shift mode at every corner, output hold included (route-10: -54.9 ps on scan_out[6] and -28.9 ps on the ring handshake at FF): the ECO reads the SPEF before the SDC, so the port budgets take sign-off's reference register, and its shift pass runs on the FF pass's routed wires (route-11).
- Clock slew at TT, 52.1 ps on the worst of 16,701 clock pins (route-10: 66.7 ps on 12): slow leaves are split into a part for every 40 ps of slew, and the root gates moved beside the clock multiplexer, in a pass of their own that is routed before anything is measured (route-11).
- The crossing pairs of every lane within 80 ps at SS, as the lane pads expected within 7 ps, and every direction within 80 ps at FF (route-11).
- Each ECO pass is a make target that saves its routed database, and every hold pass has a buffer limit; both limits that stopped route-11 are recorded with their cause.
- Earlier rounds: hold in the functional mode at every corner, test_mode and scan_en slew, buffered inputs (route-10); routability-driven placement and a clean detailed route (route-9); insertion windows on extracted wires; every model arc within 0.4 ps of flat timing; register twins removed (rtl-2); parasitics, power and IR drop measured; CI within its aim.

Open (each stands in signoff/pending with its figure and cause):

- Setup -6.4 ps at SS on one lane 4 endpoint, which the slow pass had repaired on its own wires before its lane pads' nets were routed (pcs_rx:slack).
- Slew over 320 ps on 99 pins at SS, crossbar nets that the FF pass's route lengthened after the slow pass's electrical repair (pcs_rx:electrical).
- Crossing pairs at SS: +83.7 ps from u_clock_reset.div4_level_q, a clk_core register outside the lanes that the slow pass does not pad (crossing_skew).
- clk_div4's skew within its domain, 86.9 ps at SS and 94.9 at FF, from lane 5's split leaf (domain_skew), and clk_core's port registers up to 28.3 ps from its mean, moved by the lane pads (port_registers).
- The ECO's routes stop on pins without access point (DRT-1231): four restarts in route-11, about 15 minutes each.
- No `make signoff` from a clean checkout and no release 1.0 yet.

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
hand-off views, then runs the whole sign-off and the own checks: scan
shift through every chain, the clock report (insertion windows, skew
within each domain and at the crossing pairs, port registers, at SS and
FF), the crossing report (doc/crossing_report.rst) and its bad-input
test, the views check against flat timing, the floorplan check on the
routed database, the SLVT share, the four-state simulation of the RTL
and of the final netlist, and the divided clock testbench on the final
netlist. Each of these ends in a pass or fail line and fails make. It
takes several hours: detailed routing alone ran 1.6 to 2.4 hours in
runs route-4 and route-6.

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
