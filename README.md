# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Final database of run route-4, cells by unit](runs/route-4/units.png)

The picture shows route-4's final database without wires (make
unit-image): the 16 macros in grey in the south half, the keep-out
square hatched red at the south-west corner, and the cells coloured by
unit. Lanes 0 to 7 are red, green, yellow, blue, orange, purple, cyan
and magenta, the crossbar and descrambler history pink, the descrambler
slots lime, the deskew control teal, the register ring lavender and the
output registers cream. The routed picture is runs/route-4/final.png.

The design is **not signed off**. The last full sign-off run is route-4's
(flow de2c692 to detailed route, ECO stage of 37db4be, RTL 38bcccc;
runs/route-4.rst, sections 8 and 9), and its misses stand in
signoff/pending. Since then the RTL holds no register twice (637efa0,
e348b71), the clock tree is built to insertion windows at or below the
caps on a wire estimate calibrated against route-4's extraction, and
placement is routability-driven: up to route-8 the placer ran with
-skip_io, which had turned that mode off, and the crossbar sat in a
block that detailed routing could not clear. Route-9 (RTL e348b71, flow
0eaa36f) spread the crossbar, routed globally without overflow and in
detail without violation after pass 16, with tree spreads of 22.0,
28.1 and 37.5 ps on the estimate (runs/route-9.rst). Its ECO stage
was running when this was written (its first route stopped twice on
pins without access point), so no final database of the current flow
has been signed off yet. Each figure below names its run and commit;
the figures are those of the run records as of commit 4d0398f and
ci-9.

## Targets and results

The table gives each target, its limit and the latest measured figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | sign-off bench on e348b71 (rtl8 run) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | same |
| Bench, coverage, mutants | every run passes; sign-off bars | 17 of 17, 3 of 3, 2 of 2 items (survivors 19 and 109 listed since bench-3) | same |
| Final netlist against the RTL | proved | 0 next states differ, every register paired, on route-8's netlist at the floorplan (route-6: 554 differ, 89 unpaired) | rtl-2 (e348b71) |
| Gate simulation | every run passes | 24 of 24 items | rtl-2 (e348b71) |
| Divided clocks rise with clk_core after every reset | every edge | pass on clock_reset and on route-4's final netlist; bad divider caught | divclk-1 (ee3ce91) |
| Outline | frozen 272.160 x 136.080 um, die area at most 37,036 um2 | 272.160 x 136.080 um; 45.85% utilization with e348b71 | route-8 floorplan |
| Cells | 98,000 planned by the limits | 89,360 synthesized (e348b71); 103,771 in route-4's final database | rtl-2, route-4 |
| SLVT share | at most 25% of cells | 0.73% | route-4 final database |
| Insertion at SS | clk_core 325 to 350 ps, divided 395 to 420 ps (means) | route-4 extracted: 348.6, 404.6, 405.6 ps; route-9 estimate after repair: 350.2, 401.3, 398.1 ps | route-4 clock report; route-9 cts log |
| Skew within each domain at SS | at most 80 ps | route-4 extracted: 56.8, 94.9, 122.8 ps; route-9 estimate: 22.0, 28.1, 37.5 ps | same |
| Skew at crossing register pairs | at most 80 ps | up to 124.0 ps at SS, 102.8 ps at FF (clk_core to clk_div2) | crossing-1 on route-4 |
| Port registers from their clock's mean | within 25 ps | -20.2 to +35.8 (clk_core), -22.4 to +52.3 ps (clk_div4) at SS | route-4 clock report |
| Clock slew | at most 60 ps at TT | 187.6 ps, 78 of 16,740 clock pins over | route-4 sign-off |
| Setup | 0 ps | +18.6 (SS), +239.2 (TT), +357.6 ps (FF), func; shift met | route-4 sign-off |
| Hold, func mode | 0 ps | +9.6 (SS), +9.0 (TT), -5.0 ps (FF, 2 endpoints) | route-4 sign-off |
| Hold, shift mode | 0 ps | -198.1 ps at SS (43 endpoints), output hold -130.9 ps | route-4 sign-off |
| Global route overflow | 0 | route-9: 0, hottest 20 um square 81.8% of its M2 to M5 tracks (route-8: 0 and 95.6%); route-7: 348; route-4: 44 | route-9 record |
| Detailed route | no violation | route-9: none after pass 16 (4,807 s at 14 threads); route-8: 605 after pass 12, stopped; route-4: none | route-9, route-8, route-4 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass | route-4 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-4 sign-off |
| Power | reported | 65.66 mW at TT | power-1 (route-6 routed) |
| IR drop | at most 3% per rail | 1.09% VDD, 1.02% VSS | power-1 (route-6 routed) |
| Crossing report | every path timed, skew within 80 ps | every direction timed, nothing cut; FAIL on skew | crossing-1 on route-4 |
| Hand-off views | arcs for every port, keep-out free | every port has arcs, keep-out free; 20 output arcs up to 19.4 ps earlier than flat timing | views-2 on route-4 |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,043 or 1,044 flops (route-8); shift check passes on route-4's final.v | route-8 scan log, route-4 |
| Four-state simulation | no unknown control output after reset | RTL and route-4's final netlist pass | route-4 |
| CI | about 20 minutes | 892 s on a clean clone beside the ECO (ci-9, 8bcde72); 643 s on an idle machine (ci-8, 6a63916) | ci-9, ci-8 |

## Closed and open

Closed in this round, each with its run:

- Routing density at the crossbar: placement is routability-driven with global route's layer adjustments, the crossbar spreads along the north band, and route-9 routed without overflow and without a detailed-route violation after pass 16 (route-8: 605 after pass 12).
- Outputs buffered at their pins (1,178 BUFx2), so that the models time the wire from each output register; the arcs are to be compared again on a final database (views_arcs stays open until then).
- The ECO stage no longer starts an incremental global route on the routed database, which ran over 20 minutes without ending in route-9; touched nets get guides from a full global route and the others keep theirs.
- Earlier rounds: register twins removed (rtl-2); parasitics, power and IR drop measured (power-1); insertion windows at or below the caps, wire estimate calibrated (clock-cal-1); hold passes report their buffer counts and stop past a limit; CI within its aim (ci-8, ci-9); divided clock testbench (divclk-1), crossing report (crossing-1), views with mac_ arcs and a free keep-out (views-2); integration notes rewritten.

Open (each stands in signoff/pending with its figure and cause):

- Clock skew within the divided domains and at the crossing pairs, and port registers, from route-4's extraction. Route-9's tree spreads far less on the estimate (37.5 ps at most), but its extracted figures are not measured yet. The pairs' clocks share no path below the root, and the family offset that the windows keep (at least 45 ps) counts against the 80 ps crossing target.
- Hold at FF and in the shift mode, clock slew and electrical limits: route-4's figures stand until a final database of the current flow is signed off.
- The model output arcs against flat timing (views_arcs), to be measured again with the output buffers.
- Route-9's ECO route stops in pass 2 on pins without access point (DRT-1231), and each new try costs about 20 minutes (global_route row).
- No final database of the current flow, no `make signoff` from a clean checkout and no release 1.0 yet.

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
