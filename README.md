# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Route-12's final database, cells by unit](runs/route-12/units.png)

The picture shows route-12's final database without wires (make
unit-image): the 16 macros in grey in the south half, the keep-out
square hatched red at the south-west corner, and the cells coloured by
unit. Lanes 0 to 7 are red, green, yellow, blue, orange, purple, cyan
and magenta, the crossbar and descrambler history pink, the descrambler
slots lime, the deskew control teal, the register ring lavender and the
output registers and buffers cream. Route-4's final database is in
runs/route-4/units.png and its routed picture in runs/route-4/final.png.

The design is **not signed off**. Route-12 took route-11's final
database through three new ECO passes (commits 5569fe7, e1bace1 and
fdd663c): a trim pass at SS on the wires of the last FF route (clock
pads for the clk_core registers outside the lanes and the early port
register, a repeater on lane 5's long clk_div4 branch, electrical,
setup and hold repair), a settle pass for hold at FF, and a last
electrical pass that routes only the nets it changes. Its sign-off run
(runs/route-12.rst, section 6) wrote runs/signoff.csv: every sign-off
check passes but electrical, where 5 pins on two crossbar nets are over
the 320 ps slew limit at SS (worst 342 ps) and 2 at TT. Setup and hold
are met in both modes at every corner. Of the own checks, the crossing
report passes (every pair within 80 ps at SS and FF), every domain's
skew is within 80 ps, and the clock report misses only lane 5's
clk_core input port registers, +27.2 ps from the mean at SS against 25.
Each figure below names its run and commit; the figures are those of
the run records as of commit 74c294a; the CI figure is ci-15's.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | sign-off bench on e348b71 (rtl8 run) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3, 2 of 2 items (survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | pass on route-12's final netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | route-12 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | route-12 sign-off (e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on route-12's final netlist (134 and 90 edges after 17 resets); bad divider caught | route-12, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 108,689 logic cells in route-12's final database | route-12 |
| SLVT share | at most 25% of cells | 1.30% (route-11: 1.27%) | route-12 |
| Insertion at SS | clk_core 325 to 350 ps, divided 385 to 420 ps (means; the divided floor was 395 ps until 084cb92) | 335.9, 389.2, 386.0 ps, extracted | route-12 clock report |
| Skew within each domain | at most 80 ps | 58.2, 38.8, 73.5 ps at SS; 39.1, 35.8, 75.2 ps at FF (route-11: clk_div4 86.9 at SS, 94.9 at FF) | route-12 clock report |
| Skew at crossing register pairs | at most 80 ps | +75.9 and -74.0 ps at SS, +58.5 and -57.2 at FF (route-11: +83.7 at SS) | route-12 crossing report |
| Port registers from their clock's mean | within 25 ps | clk_core inputs -16.8 to +27.2 ps at SS (lane 5, behind its crossing pads), within 16.1 at FF; mac_strobe -15.3 (route-11: -28.3); clk_div4 -3.7 to +14.2 | route-12 clock report |
| Clock slew | at most 60 ps at TT | 52.0 ps, no clock pin over | route-12 sign-off |
| Signal slew | at most 320 ps | 5 pins over at SS, 2 at TT, none at FF, worst 0.342 ns on two crossbar nets (route-11: 99, 0.427 ns); every input buffered | route-12 sign-off |
| Setup | 0 ps | +7.8 (SS), +298.4 (TT), +366.6 ps (FF); shift met (route-11: -6.4 at SS) | route-12 sign-off |
| Hold, func mode | 0 ps | +28.8 (SS), +16.7 (TT), +9.9 ps (FF) | route-12 sign-off |
| Hold, shift mode | 0 ps | +28.8 (SS), +16.7 (TT), +9.3 ps (FF); output hold +8.9 ps at FF | route-12 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | route-12: none after each of its ECO routes (one DRT-1231 restart in each trim route); route-9: none after pass 16 (4,807 s at 14 threads) | route-12, route-9 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | route-12 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-12 sign-off |
| Power | reported | 64.95 mW at TT | route-12 sign-off |
| IR drop | at most 3% per rail | 1.10% VDD (7.68 mV), 1.02% VSS | route-12 sign-off |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; PASS at SS and FF | route-12 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF | route-12 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on route-12's final netlist (1,244 cycles) | route-12 |
| Four-state simulation | no unknown control output after reset | RTL and route-12's final netlist pass | route-12 |
| CI | about 20 minutes | 882 s on a clean clone of a63e8d2 (ci-15); 802 s on 759b431 (ci-14) | ci-15, ci-14 |

## Closed and open

Closed in this round, each with its run:

- Setup at every corner in both modes (route-11: -6.4 ps at SS): the trim pass repeats the setup repair on the final wires (route-12).
- Skew at the crossing pairs within 80 ps at SS and FF, the crossing report passes (route-11: +83.7 ps at SS): the trim pass pads the clk_core registers outside the lanes, u_clock_reset.div4_level_q among them (route-12).
- clk_div4's skew within its domain, 73.5 ps at SS and 75.2 at FF (route-11: 86.9 and 94.9): a repeater halfway along the 142 um branch to lane 5's status counters, whose leaf drivers had 293 ps of input slew (route-12).
- mac_strobe's register at -15.3 ps of clk_core's mean (route-11: -28.3), padded by the trim pass (route-12).
- Slew over the limit from 99 pins to 5 at SS and none at FF (route-12); still open below.
- Earlier rounds: hold in both modes at every corner, output hold included, and clock slew at TT (route-11); test_mode and scan_en slew, buffered inputs (route-10); routability-driven placement and a clean detailed route (route-9); insertion windows on extracted wires; every model arc within 0.4 ps of flat timing; register twins removed (rtl-2); parasitics, power and IR drop measured; CI within its aim.

Open (each stands in signoff/pending with its figure and cause):

- Slew over 320 ps on 5 pins at SS and 2 at TT, worst 342 ps, on two crossbar nets (pcs_rx:electrical). The ECO's repair_design judges nets on wire load models, not the extracted wires, and each ECO route lengthens the crossbar's nets that it routes again; buffers put ahead of the slow loads made it worse (route-12, section 8). The repair has to come before the detailed route.
- Lane 5's clk_core input port registers at +27.2 ps of the mean at SS against the plan's 25 ps (sign-off's 50 ps passes), behind the lane pads that bring its crossing pairs within 80 ps (port_registers).
- The ECO's routes stop on pins without access point (DRT-1231): one restart in each trim route, on the same pin, cause not found.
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
