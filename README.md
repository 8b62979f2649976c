# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Routed final layout, run route-4](runs/route-4/final.png)

The design is **not signed off**. The RTL is frozen at commit 38bcccc.
Run route-4 took that RTL to a final database and GDS (flow de2c692 to
detailed route, ECO stage of commit 37db4be), and `signoff run
signoff/pcs_rx.toml` ran in full on it twice (runs/route-4.rst,
sections 8 and 9). Figures marked route-4 come from those runs or the
run's stage logs,
as runs/route-4.rst says for each. Bench figures come from commit
be7d72d (run bench-3). Clock figures come from the clock report of
commit 11d05da; the sign-off figures from the runs of section 8
(configuration of 1e633f6) and section 9 (configuration of afb1ed9) of
runs/route-4.rst. Run records are in runs/.

Run route-6 (runs/route-6.rst) rebuilds the same RTL with the flow of
commit 67935d2, which answers route-4's misses: register names that the
RTL comparison pairs, flops no longer named as their port bit (the
cause of the parasitics, power and IR drop stops, which had been taken
for a fault of the command), shift-mode hold timed as sign-off times it,
test_mode buffered and wide clock leaves split. Its detailed route
ended with 9 violations and its ECO was stopped to land, so it has no
final database; its
figures in this README are marked route-6. Its stage figures come from
the build logs of that flow, and its gatesim and rtl figures from
`signoff run --only` on its synthesized and floorplanned netlists
(synthesis of commit 8a0e500, runs/route-6.rst, section 4). The bench
fix of commit 43cfa34 removed the gate simulation's only miss. The
routed picture of route-6 is runs/route-6/route.png.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | bench-3 (be7d72d) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | bench-3 |
| Mutants | the bars of sign-off | 29 of 30 and 19 of 20 caught; sign-off mutants check passes on route-4's run | bench-3, route-4 |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | bench-3 |
| Utilization at the floorplan | 46% | 45.99% | route-2 floorplan, used by route-4 |
| Outline | about twice as wide as tall | 272.160 x 136.080 um | route-4 floorplan check |
| Cells | 98,000 planned by the limits | 89,837 synthesized; 103,771 logic cells in the final database | route-2, route-4 |
| SLVT share | at most 25% of cells | 0.73% | route-4, final database |
| Insertion at SS | 350 ps (clk_core), 420 ps (divided), within 25 ps | means 348.6, 404.6, 405.6 ps (FF: 227.1, 265.3, 265.7) | route-4 final, extracted, own clock report |
| Skew within each domain at SS | at most 80 ps | 56.8, 94.9, 122.8 ps (FF: 51.6, 82.2, 116.9) | route-4 final, same |
| Skew at crossing register pairs | at most 80 ps | up to 124.0 ps at SS, 102.8 ps at FF (clk_core to clk_div2) | route-4 final, same |
| Port registers from their clock's mean | within 25 ps | -20.2 to +35.8 (clk_core), -22.4 to +52.3 ps (clk_div4) at SS | route-4 final, same |
| Clock slew | at most 60 ps at TT | 187.6 ps, 78 of 16,740 clock pins over | route-4 sign-off |
| Setup | 0 ps | +18.6 (SS), +239.2 (TT), +357.6 ps (FF), func; shift met | route-4 sign-off |
| Hold, func mode | 0 ps | +9.6 (SS), +9.0 (TT), -5.0 ps (FF, 2 endpoints) | route-4 sign-off |
| Hold, shift mode | 0 ps | -198.1 ps at SS (43 endpoints), output hold -130.9 ps | route-4 sign-off |
| Global route overflow | 0 | 44 | route-4 |
| Detailed route | no violation | none, in the route and in both ECO reroutes | route-4 |
| DRC, LVS, routing | the kit's deck; every pin on its net | pass (DRC on 79 of 392 windows; LVS traced metal to cell pins) | route-4 sign-off |
| Equivalence, synthesized to final netlist | proved | pass | route-4 sign-off |
| Final netlist against the RTL | proved | 963 of 16,603 registers differ (route-6 netlist at the floorplan: 554 of 16,996) | route-4 sign-off, route-6 |
| Gate simulation | every run passes | 24 of 24 items on route-6's synthesized and floorplanned netlists with the bench of 43cfa34 (route-4: 6 of 24) | route-6 |
| Crossings | every crossing listed | pass, with the entries of bbba112 | route-4 sign-off, second run |
| Scan chains | 16, balanced, shift through each | 16 chains of 1,045 or 1,046 flops; shift check passes on final.v | route-4 |
| Four-state simulation, no unknown control output | none after reset | RTL and final netlist pass | route-4 |
| Keep-out, pin sides, macros, layers | floorplan rules | 17 of 18 items pass on the final database (utilization judged on the placed one) | route-4 |
| Power, IR drop | see the specification | not measured: sign-off's power run stopped on the SPEF's port nodes, from flops named as their port bit (renamed in 8a0e500) | route-4 sign-off |

## Closed and open

Closed:

- Interface specification, design plan, design review table (R1 to R13, S1 to S5, C1 to C4) and integration notes in doc/.
- The top-level bench with 12 runs, mutants and coverage in CI (bench-3).
- Reference model, generated vector cases and Murphi models (`make model`, outside CI).
- The full RTL at size, frozen at 38bcccc.
- Constraints for the func and shift modes, and the flow from synthesis to the GDS with an ECO stage on the routed database; the ECO routes in a session of its own and retries in a new session after a pin without access point (route-4).
- A final database and GDS (route-4), and `signoff run signoff/pcs_rx.toml --record` in full on it (runs/signoff.csv, written by that run): lock, design, bench, mutants, coverage, size, structure, crossings, equiv, placement, macros, grid, routing, DRC, LVS, corners, sdc, constrained, exceptions and goals pass all their items; gatesim, rtl, power, ir, parasitics, slack, clocks and electrical are open.
- Hand-off views written from route-4's final database and checked (`make views check-views`).
- Crossing entries for the register-ring handshakes and the resets; the crossings check passes on route-4's netlist.
- Gate simulation: the bench's transmitter model left its BIP state at power-up values, which added one expected BIP error from random and all-ones starts (fixed in 43cfa34); sign-off's gatesim check passes all 24 items on route-6's synthesized and floorplanned netlists.
- Own checks on route-4's final database: scan shift through all 16 chains, SLVT share, floorplan check (17 of 18 items; utilization on the placed database), four-state simulation of the final netlist, and the clock report at SS and FF (after commit 11d05da: before it, the report timed a routed database without its extracted wires). Each own check was seen to fail once on a bad input in an earlier session.

Open (each stands in signoff/pending with its figure and cause):

- The final netlist differs from the RTL in register next states: 963 of 16,603 on route-4, 554 of 16,996 on route-6's netlist at the floorplan. The arrays now pair by name; 64 of the 89 unpartnered RTL registers are marker payload bits that synthesis merged into their twins in the BIP check.
- Hold: -5.0 ps at FF in the func mode (2 endpoints); -198.1 ps at SS in the shift mode across the ring_clk handshake. The flow did not time those paths (the kit's conditional clock gate arcs); route-6 repairs them before routing.
- Clock slew up to 187.6 ps at TT on wide tree leaves. Splitting them after routing (route-5) made hold worse and was dropped; route-6 splits them after the tree.
- Slew on the unbuffered test_mode and scan_en nets (1.86 ns at SS), and 2 to 4 outputs over their capacitance limit; route-6 buffers test_mode at the scan stage and runs repair_design in the ECO.
- Parasitics, power and IR drop: sign-off's checks read 1,160 port nets as partly unannotated (SPEF node mac_control[4]:90 not found), so no power or IR figure exists. The cause is the project's: the flop driving each such port had the port bit's own name. The fix (8a0e500) is not yet confirmed on a routed database.
- Route-6's shift hold pass at FF put 14,759 hold buffers on scan paths (20 ps margin at FF, fixed in 2d88f64), and its global route ended with 572 overflow.
- Skew on extracted wires: 94.9 and 122.8 ps within clk_div2 and clk_div4, up to 124.0 ps at the crossing pairs, and port registers up to 52.3 ps from their clock's mean, all from the same wide leaves. Insertion means meet their targets. Global route overflow is 44 against 0.
- The Liberty views have no arcs for the mac_ outputs, and the abstract obstructs the keep-out square (integration notes, section 7). The FF corner has no absolute insertion target.

## RTL freeze

The RTL is frozen at commit 38bcccc, the RTL of runs route-2 to route-4.
Later RTL changes need a reason from a report, a review or a failing
test. The reset register per lane that route-1 to route-3 suggested for
the rst_core fan-out is not made: route-4 meets that path by +19.8 ps
on extracted wires before the ECO. The outline that the floorplan uses
is 272.160 x 136.080 um (die_area_um2 37,035.5) at 45.99% utilization,
from the 89,837 cells that this RTL synthesizes to.

## Use

The test command, which CI runs through `.ci/run`, is

    make -j3 test

It runs the reference model's self-check, the four-state simulation of
the RTL in Icarus, the divided clock testbench on the RTL and on a bad
divider, `signoff run signoff/pcs_rx.toml --only
lock,design,bench,mutants,coverage` beside synthesis and placement, the
flow through global placement,
the floorplan check, and, after placed repair and scan stitching, the
sign-off early check on that placed database.

`make signoff` builds every stage from a clean checkout to the GDS
(synthesis, floorplan, power grid, placement, repair, scan, clock tree,
hold repair, global and detailed route, the ECO stage, GDS) and the
hand-off views, then runs the whole sign-off and the own checks: scan
shift through every chain, the clock report (insertion, skew and the
crossing report at SS and FF), the floorplan check on the routed
database, the SLVT share and the four-state simulation of the RTL and
of the final netlist. It takes several hours: detailed routing alone
ran over two hours in run route-1.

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
