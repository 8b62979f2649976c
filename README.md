# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Route-9's SS ECO database, cells by unit](runs/route-9/units.png)

The picture shows route-9's SS ECO database without wires (make
unit-image): the 16 macros in grey in the south half, the keep-out
square hatched red at the south-west corner, and the cells coloured by
unit. Lanes 0 to 7 are red, green, yellow, blue, orange, purple, cyan
and magenta, the crossbar and descrambler history pink, the descrambler
slots lime, the deskew control teal, the register ring lavender and the
output registers and buffers cream. Route-4's final database is in
runs/route-4/units.png and its routed picture in runs/route-4/final.png.

The design is **not signed off**. Route-9 (RTL e348b71, flow 0eaa36f to
detailed route, ECO SS pass of 4d0398f) is the first run of the current
flow with a sign-off run: its SS ECO pass's database, judged as the
final database (runs/route-9.rst, section 8), passed every check but
four. Open: hold at FF (-14.6 ps, 366 endpoints) and output hold in
shift (-29.8 ps), which the ECO's FF pass, not run, is there to repair;
clock slew at TT (83.9 ps, 42 pins); signal slew on the test_mode and
scan_en nets and one unbuffered input (ring_rst_n); the record of
figures (runs/signoff.csv still holds route-4's). DRC, LVS, routing,
the final netlist against the RTL, gate simulation, IR drop and the
constraint checks passed. Placement is now routability-driven: up to
route-8 the placer ran with -skip_io, which had turned that mode off,
and the crossbar sat in a block that detailed routing could not clear.
Each figure below names its run and commit; the figures are those of
the run records as of commit 7170256 and ci-10.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | sign-off bench on e348b71 (rtl8 run) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3, 2 of 2 items (survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | pass on route-9's routed netlist; 0 next states differ on route-8's at the floorplan (route-6: 554 differ, 89 unpaired) | route-9 sign-off, rtl-2 |
| Gate simulation | every run passes | 24 of 24 items | route-9 sign-off (e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on route-9's routed netlist (134 and 90 edges after 17 resets, bench of 3c0c548); bad divider caught | route-9, divclk-1 |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,468 synthesized (e348b71); 104,080 placed in route-9's SS ECO database | route-9 sign-off |
| SLVT share | at most 25% of cells | 0.93% | route-9 |
| Insertion at SS | clk_core 325 to 350 ps, divided 395 to 420 ps (means) | 332.9, 395.6, 397.9 ps, extracted | route-9 clock report |
| Skew within each domain at SS | at most 80 ps | 32.9, 38.6, 59.1 ps, extracted (route-4: 56.8, 94.9, 122.8) | route-9 clock report |
| Skew at crossing register pairs | at most 80 ps | +93.6 (clk_core to clk_div2) and -94.2 ps (clk_div4 to clk_core) at SS; within 80 at FF (route-4: 124.0) | route-9 crossing report |
| Port registers from their clock's mean | within 25 ps | -13.4 to +14.9 ps at SS | route-9 clock report |
| Clock slew | at most 60 ps at TT | 83.9 ps, 42 of 16,701 clock pins over (route-4: 187.6 ps, 78) | route-9 sign-off |
| Setup | 0 ps | +16.9 (SS), +305.3 (TT), +373.1 ps (FF), func; shift met | route-9 sign-off |
| Hold, func mode | 0 ps | +11.8 (SS), -0.3 (TT, 1 endpoint), -14.6 ps (FF, 366 endpoints; ECO FF pass not run) | route-9 sign-off |
| Hold, shift mode | 0 ps | +11.8 ps at SS (route-4: -198.1), -14.6 ps at FF; output hold -29.8 ps (ring_out_data) | route-9 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | route-9: none after pass 16 (4,807 s at 14 threads) and none after its ECO route; route-8: 605 after pass 12, stopped | route-9, route-8 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | route-9 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-9 sign-off |
| Power | reported | 64.52 mW at TT | route-9 sign-off |
| IR drop | at most 3% per rail | 1.10% (7.68 mV) | route-9 sign-off; power-1: 1.09% VDD, 1.02% VSS on route-6 |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; FAIL on skew at SS | route-9 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free, abstract pins match the layout; every arc within 0.4 ps of flat timing at SS, TT and FF (route-4: 19.4 ps) | route-9 check-views |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops; shift check passes on route-9's routed netlist (1,244 cycles) | route-9 |
| Four-state simulation | no unknown control output after reset | RTL and route-9's routed netlist pass | route-9 |
| CI | about 20 minutes | 798 s on a clean clone of db047fd (ci-10); 892 s beside the ECO (ci-9) | ci-10, ci-9 |

## Closed and open

Closed in this round, each with its run:

- Routing density at the crossbar: placement is routability-driven with global route's layer adjustments, the crossbar spreads along the north band, and route-9 routed without overflow and without a detailed-route violation after pass 16 (route-8: 605 after pass 12); DRC, LVS and routing pass on its ECO database (global_route row removed).
- Skew within each domain (32.9, 38.6, 59.1 ps), insertion windows and port registers (within 15 ps of their means) met on route-9's extracted wires (domain_skew and port_registers rows removed); hold in shift at SS met (route-4: -198.1 ps).
- Outputs buffered at their pins (1,178 BUFx2): the models now time the wire from each output register, and every arc lies within 0.4 ps of flat timing on route-9 (views_arcs row removed; route-4: 19.4 ps).
- The ECO stage no longer starts an incremental global route on the routed database, which ran over 20 minutes without ending in route-9; touched nets get guides from a full global route and the others keep theirs.
- Earlier rounds: register twins removed (rtl-2); parasitics, power and IR drop measured (power-1); insertion windows at or below the caps, wire estimate calibrated (clock-cal-1); hold passes report their buffer counts and stop past a limit; CI within its aim (ci-8, ci-9); divided clock testbench (divclk-1), crossing report (crossing-1), views with mac_ arcs and a free keep-out (views-2); integration notes rewritten.

Open (each stands in signoff/pending with its figure and cause):

- The ECO stage's FF pass on route-9: not run, so hold at FF (-14.6 ps, 366 endpoints) and output hold in shift (-29.8 ps) stand (pcs_rx:slack). The SS pass's route took 5,420 s, two thirds of it in two tries that stopped on pins without access point (DRT-1231).
- Crossing pairs at SS: +93.6 and -94.2 ps against 80, from a family offset of 63 ps; clk_core's extracted mean came 17.3 ps under its estimate (crossing_skew). Domain skew, windows and port registers are met on extracted wires.
- Clock slew at TT 83.9 ps on 42 pins (pcs_rx:clocks); slew on the test_mode and scan_en nets and no buffer on ring_rst_n (pcs_rx:electrical).
- The record of figures: runs/signoff.csv still holds route-4's (pcs_rx:record).
- No final database written by make eco, no `make signoff` from a clean checkout and no release 1.0 yet.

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
