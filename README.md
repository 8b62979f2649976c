# pcs_rx

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. It takes eight
25.78125 Gb/s lanes from the PMA wrappers as 32-bit words, locks to the
sync headers and alignment markers, removes up to 180 ns of lane skew in
16 fakeregfile_64x64 macros, reorders lanes within ports of 1, 2, 4 or 8
lanes, descrambles in port order and delivers up to 16 decoded blocks
per clk_div4 cycle to the MAC. A register ring on ring_clk configures the
ports and reads status and error counters. The chip places 64 copies.

![Placed layout, run place-1](runs/place-1/placed.png)

The figures below come from commit fbe922a (placement, run place-1),
6fdef2f (clock tree and global route, run grt-1) and 4363f5d (bench).
The design is **not signed off**: global routing does not converge yet,
so there is no routed database, GDS or full sign-off run.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, eight lanes at line rate | at least 206.25 Gb/s | 206.25 Gb/s | bench workload, bench-1 after fix (1e5cad5) |
| Latency, latest lane, PMA to MAC pins | at most 40 clk_core cycles | 34 | bench workload (1e5cad5) |
| clk_core setup at SS, placed, ideal clocks | within 5% (-50 ps) | +165.3 ps | place-1 (fbe922a) |
| clk_div2 setup at SS, placed | within 5% (-100 ps) | +602.5 ps | place-1 |
| clk_div4 setup at SS, placed | within 5% (-200 ps) | +575.5 ps | place-1 |
| Hold at FF, placed, ideal clocks | 0 ps | -17.4 ps at the macro write pins | place-1 |
| Utilization at the floorplan | 46% | 45.98% | place-1 |
| Outline | about twice as wide as tall | 272.160 x 136.080 um | place-1 |
| SLVT share | at most 25% of cells | 0% | place-1 |
| Cells | 98,000 planned by the limits | 89,801 synthesized | place-1 |
| Keep-out, pin sides, macro grid, layers | floorplan rules | 15 of 15 items pass | check_floorplan, place-1 |
| Insertion delay at SS | 350 ps (clk_core), 420 ps (divided), within 25 ps | 387.5, 479.5, 503.5 ps | clock_report, grt-1 (6fdef2f) |
| Skew within each domain at SS | at most 80 ps | 40, 32, 60 ps | grt-1 |
| Skew at crossing pairs at SS | at most 80 ps | up to 113 ps (clk_div2), 139 ps (clk_div4) | grt-1 |
| Port registers from their clock's mean | within 25 ps at SS and FF | -14 to +25.1 ps | grt-1 |
| Setup at SS after the tree | 0 ps | +75.8 ps | grt-1 |
| Hold at SS after repair | 0 ps | -22.1 ps | grt-1 |
| Global route overflow | 0 | 51,190 | grt-1 |
| Scan chains | 16, balanced | 16 of 1,045 or 1,046 flops, shift check passes | grt-1 |
| IR drop, DRC, LVS, extracted timing | see the specification | not measured yet | |

## Closed and open

Closed in this state:

- Interface specification, design plan, design review table and integration notes in doc/.
- The top-level bench: all eight runs pass, and mutants pass their bar (run on commit 4363f5d).
- Reference model and generated vector cases, with a round-trip self-check.
- Murphi models of port alignment and of the deskew pipeline (`make model`, outside CI).
- The full RTL at size: 8 lanes, 16 macros, 16 slots.
- Constraints for the func and shift modes, and the flow through placed timing repair, scan stitching, clock tree and hold repair.

Open:

- Five mutants survive the bench (the bar of 26 of 30 and 14 of 20 is met); each needs a better test: a stuck bit of block_lock's invalid count, the reset value of the handoff's held valid, one crossbar history select bit, a lane's odd write enable stuck at 1, and marker_lock's compare valid stuck at 1.
- Coverage is not in CI yet; it joins at RTL freeze.
- Global route overflows in the lane area beside the macro columns (run grt-1); the floorplan must change before detailed routing.
- Clock insertion misses its two-sided targets and the crossing skew exceeds 80 ps (run grt-1); the divided clocks need a shorter path ahead of their trees.
- The floorplan blocks M8 and M9 over the keep-out as well; only M1 to M7 should be blocked.
- Detailed routing, GDS, the hand-off views and the full sign-off run.
- Each open item stands in signoff/pending with its figure.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's self-check, `signoff run signoff/pcs_rx.toml
--only lock,design,bench,mutants`, the flow through global placement, the
floorplan check, and, after placed repair and scan stitching, the
sign-off early check on that placed database.
Other targets: `make repair` (placed timing repair), `make model` (the
Murphi models), `make vectors` (checks the committed vector cases
against their generator).

`build/` holds every result. Make it a link to a folder under /var/cache
to keep results between sessions.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 and
GNU make. `make model` needs rumur (Debian package rumur).
