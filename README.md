# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Routed layout before the ECO, run route-4](runs/route-4/route.png)

The design is **not signed off**. The RTL is frozen at commit 38bcccc.
Run route-4 routed that RTL with no router violation (flow of commit
de2c692); its ECO stage (commit c32764c) was stopped in its first
pass to land, so there is no final database, GDS or full sign-off run
yet.
Figures marked route-4 come from that run's stage logs; clock figures
are on the placement estimate, and timing before the ECO on extracted
wires. Bench figures come from commit be7d72d (run bench-3). Run
records are in runs/.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | bench-3 (be7d72d) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 35 | bench-3 |
| Mutants | the bars of sign-off | 29 of 30 and 19 of 20 caught | bench-3 |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | bench-3 |
| Utilization at the floorplan | 46% | 45.99% | route-2 floorplan, used by route-4 |
| Outline | about twice as wide as tall | 272.160 x 136.080 um | route-2, route-4 |
| Cells | 98,000 planned by the limits | 89,837 synthesized; 107,353 instances at detailed route, taps included | route-2, route-4 |
| SLVT share | at most 25% of cells | 0.68% | route-1, after global route; not measured on route-4 |
| Insertion at SS | 350 ps (clk_core), 420 ps (divided), within 25 ps | 354.9, 410.8, 408.4 ps | route-4, after the tree, placement estimate |
| Skew within each domain at SS (spread of all registers) | at most 80 ps | 46.0, 62.0, 68.6 ps | route-4, same |
| Skew at crossing pairs | at most 80 ps | at most 73.7 ps at SS, 62.9 ps at FF | route-1, global route, placement estimate; not measured on route-4 |
| Port registers from their clock's mean | within 25 ps at SS and FF | -9.9 to +24.4 ps | route-1, same; not measured on route-4 |
| Setup at SS | 0 ps | +19.8 ps on extracted wires before the ECO (route-3: -92.6 ps) | route-4 |
| Hold at SS and FF | 0 ps | -23.9 ps at SS on extracted wires before the ECO; FF not measured; ECO not finished | route-4 |
| Global route overflow | 0 | 44 | route-4 (51,190 in grt-1) |
| Detailed route | no violation | none after pass 13 (route-3: 244 at the edge pins) | route-4 |
| Scan chains | 16, balanced | 16 of 1,045 or 1,046 flops | route-1 |
| Four-state simulation, no unknown control output | none after reset | RTL passes; synthesized netlist of 38bcccc passes; placed netlist of route-1's RTL fails | bench-3 |
| Keep-out, pin sides, macros, layers | floorplan rules | 17 of 18 items pass on route-1's global route database; the pin order item passes on route-4's moved pins | route-1, route-4 |
| IR drop, DRC, LVS, extracted timing | see the specification | not measured yet | |

## Closed and open

Closed:

- Interface specification, design plan, design review table (R1 to R13, S1 to S5, C1 to C4) and integration notes in doc/.
- The top-level bench with 12 runs, mutants and coverage in CI (bench-3). Three of the five earlier survivors are caught; the other two and a new one are argued equivalent and listed in runs/bench-3.rst.
- Reference model, generated vector cases and Murphi models (`make model`, outside CI).
- The full RTL at size. The divided clocks are gates on the clk_core root, and the divider is held through reset.
- Constraints for the func and shift modes, and the flow from synthesis to the GDS, with an ECO stage on the routed database and the hand-off views.
- The floorplan change that brought global route overflow from 51,190 to 40 (place-2, route-1).
- Detailed routing without violation (route-4): pins are moved clear of the supply grid before global route, keeping their order.
- Divided tree spread within 80 ps on the placement estimate (route-4): each macro has a clock buffer of its own.
- The clk_core setup path on the rst_core fan-out: -92.6 ps on route-3's extracted wires, +19.8 ps on route-4's, before the ECO.
- Own checks: floorplan (18 items), scan shift, clock and crossing report, SLVT share, four-state simulation, router report count, each seen to fail once.

Open (each stands in signoff/pending with its figure, or below):

- The ECO stage of route-4 was stopped in its SS pass: its retry after a pin without access point routes the whole die again (runs/route-4.rst, section 6). There is no final database or GDS, and `signoff run signoff/pcs_rx.toml` in full, the views, IR drop and the own checks (scan shift, clock report, routed floorplan check, SLVT share, four-state simulation of the final netlist) have not run on a routed layout.
- Hold at SS is -23.9 ps on route-4's extracted wires before the ECO, and hold at FF on extracted wires is not measured; route-3's FF pass left -56.1 ps after its repair.
- Clock insertion, skew and crossing skew are measured on the placement estimate only.
- The Liberty views have no arcs for the mac_ outputs, which launch on the internal clk_div4, and the abstract obstructs the keep-out square, which the chip must clear itself (integration notes, section 7).
- The FF corner has no absolute insertion target until integration gives the wrappers' FF latency.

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

    make test

It runs the reference model's self-check, the four-state simulation of
the RTL in Icarus, `signoff run signoff/pcs_rx.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement,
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
