# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Route-10's final database, cells by unit](runs/route-10/units.png)

The picture shows route-10's final database without wires (make
unit-image): the 16 macros in grey in the south half, the keep-out
square hatched red at the south-west corner, and the cells coloured by
unit. Lanes 0 to 7 are red, green, yellow, blue, orange, purple, cyan
and magenta, the crossbar and descrambler history pink, the descrambler
slots lime, the deskew control teal, the register ring lavender and the
output registers and buffers cream. Route-4's final database is in
runs/route-4/units.png and its routed picture in runs/route-4/final.png.

The design is **not signed off**. Route-10 took route-9's routed
database (RTL e348b71, flow 0eaa36f) through the whole ECO stage of
commit 084cb92 to a final database, GDS and hand-off views, and its
sign-off run (runs/route-10.rst, section 6) wrote runs/signoff.csv. 25
checks pass, among them DRC, LVS, routing, the final netlist against the
RTL, gate simulation, IR drop and the constraint checks; hold in the
functional mode is met at every corner, the test_mode and scan_en nets
meet their slew limit, and every input is buffered. Open: hold in the
shift mode (output hold to scan_out[6], -54.9 ps at FF, and 35 ring
handshake endpoints), clock slew at TT (66.7 ps on 12 pins), slew on
514 pins of crossbar nets, and the skew at crossing pairs (+84.9 and
-92.8 ps at SS, +86.2 ps at FF, against 80). The ECO's clock step padded
each lane's clk_core gates against the offsets measured on extracted
wires, which brought clk_core to clk_div2 within 72 ps, but the leaves
it split were judged without their new wires and moved clk_div4
registers by up to 18 ps once routed. Each figure below names its run
and commit; the figures are those of the run records as of commit
fa626ee and ci-12.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | sign-off bench on e348b71 (rtl8 run) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3, 2 of 2 items (survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | pass on route-10's final netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | route-10 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | route-10 sign-off (e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on route-10's final netlist (134 and 90 edges after 17 resets); bad divider caught | route-10, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 107,350 placed in route-10's final database | route-10 sign-off |
| SLVT share | at most 25% of cells | 0.91% | route-10 |
| Insertion at SS | clk_core 325 to 350 ps, divided 385 to 420 ps (means; the divided floor was 395 ps until 084cb92) | 344.5, 393.0, 397.7 ps, extracted | route-10 clock report |
| Skew within each domain at SS | at most 80 ps | 32.6, 39.6, 77.9 ps, extracted (route-9: 32.9, 38.6, 59.1) | route-10 clock report |
| Skew at crossing register pairs | at most 80 ps | +84.9 (clk_core to clk_div4) and -92.8 ps (clk_div4 to clk_core) at SS, +86.2 at FF; clk_core to clk_div2 +71.9 (route-9: +93.6 and -94.2 at SS) | route-10 crossing report |
| Port registers from their clock's mean | within 25 ps | -14.4 to +13.6 ps at SS | route-10 clock report |
| Clock slew | at most 60 ps at TT | 66.7 ps, 12 of 16,701 clock pins over (route-9: 83.9 ps, 42) | route-10 sign-off |
| Signal slew | at most 320 ps | 514 pins over at SS, worst 0.573 ns on crossbar nets (route-9: 536, 1.118 ns on test_mode and scan_en); every input buffered | route-10 sign-off |
| Setup | 0 ps | +15.7 ps at SS, func; shift met | route-10 sign-off |
| Hold, func mode | 0 ps | +26.4 (SS), +15.7 (TT), +6.1 ps (FF) | route-10 sign-off |
| Hold, shift mode | 0 ps | output hold to scan_out[6] -9.9 (SS), -38.0 (TT), -54.9 ps (FF); -28.9 ps at FF on 35 ring handshake endpoints | route-10 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | route-10: none after either ECO route (the FF route after four DRT-1231 restarts); route-9: none after pass 16 (4,807 s at 14 threads) | route-10, route-9 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | route-10 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-10 sign-off |
| Power | reported | 64.81 mW at TT | route-10 sign-off |
| IR drop | at most 3% per rail | 1.10% VDD (7.68 mV), 1.02% VSS | route-10 sign-off |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; FAIL on skew at SS and FF | route-10 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF (route-4: 19.4 ps) | route-10 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on route-10's final netlist (1,244 cycles) | route-10 |
| Four-state simulation | no unknown control output after reset | RTL and route-10's final netlist pass | route-10 |
| CI | about 20 minutes | 798 s on a clean clone of 24d6282 (ci-12); 922 s beside a route (ci-11) | ci-12, ci-11 |

## Closed and open

Closed in this round, each with its run:

- Hold in the functional mode at every corner (+6.1 ps at FF; route-9: -14.6 ps on 366 endpoints): the ECO's FF pass ran (route-10).
- Slew on the test_mode and scan_en nets (route-9: 1.118 ns): the ECO's electrical repair lifts their case analysis, as the scan stage does, so the clock gates that the tree builder cloned are buffered too; ring_rst_n has a buffer at its pin and the port buffer check passes (route-10).
- The record of figures: runs/signoff.csv is the one route-10's --record run wrote (pcs_rx:record row removed).
- The ECO stage ends in a final database written by make (make eco, route-10) and has a hold pass in the shift mode at FF.
- Earlier rounds: routability-driven placement and a clean detailed route (route-9); skew within each domain, insertion windows and port registers on extracted wires; outputs buffered at their pins, with every model arc within 0.4 ps of flat timing; register twins removed (rtl-2); parasitics, power and IR drop measured; CI within its aim.

Open (each stands in signoff/pending with its figure and cause):

- Crossing pairs: +84.9 and -92.8 ps at SS, +86.2 ps at FF, against 80 (crossing_skew). The lane pads brought clk_core to clk_div2 from 93.6 to 71.9 ps; the worst pairs now start or end on clk_div4 registers of leaves that the ECO split without seeing the new halves' wires (runs/route-10.rst, section 3).
- Hold in the shift mode: output hold to scan_out[6] (-54.9 ps at FF) and the ring handshake (-28.9 ps at FF on 35 endpoints), judged by the shift pass before the FF route moved 10,176 nets (pcs_rx:slack).
- Clock slew at TT 66.7 ps on 12 pins (pcs_rx:clocks); slew over 320 ps on 514 pins of crossbar nets that the electrical repair passed over, cause not found (pcs_rx:electrical).
- The ECO's routes stop on pins without access point (DRT-1231): four restarts in route-10's FF route, 77 minutes.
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
