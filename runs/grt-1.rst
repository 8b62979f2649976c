=======================================
grt-1: scan chains, clock trees and the first global route
=======================================

1. Result
=========

The placed and repaired database of place-1 was taken through scan
stitching, clock tree synthesis, setup repair at SS and hold repair at
FF, and global route. Global route did not converge. With two
congestion passes it ended with 51,190 overflow, and a full run had not
converged after 30 minutes (iteration 18 of 50), so it was stopped and
detailed routing was not started. A first attempt with the chains
ordered by location alone needed about 2,700 more SS hold buffers on
functional-mode SI paths and left setup at -32.8 ps, so the chains are
grouped by clock domain within each band. The figures below are from
that second attempt, on 6 threads.

The picture shows the database after the clock tree and FF hold repair
(hold.odb), before global route.

.. image:: grt-1/hold.png

2. Figures
==========

The figures of the run are listed below, in ps unless stated.

=============================== ===================================
Figure                          Value
=============================== ===================================
scan chains                     16, of 1,045 or 1,046 flops
setup WNS at SS after the tree  +75.8, TNS 0
hold WNS at SS                  -22.1 (clk_div4, 16 endpoints),
                                -11.1 (clk_core, 18 endpoints)
hold buffers                    6,467 at SS and 7,515 at FF
cells                           108,340 without taps
cell area                       15,101 um2
global route overflow           51,190
=============================== ===================================

The clock report (scripts/clock_report.tcl, placement wire estimate)
gave the insertion below.

========= =========== ========== ============ ===========
Clock     Mean at SS  Target     Skew at SS   Mean at FF
========= =========== ========== ============ ===========
clk_core  387.5       350 +- 25  40           227.5
clk_div2  479.5       420 +- 25  32           271.4
clk_div4  503.5       420 +- 25  60           287.0
ring_clk  286.4       none       20           192.0
========= =========== ========== ============ ===========

The skew between clk_core and clk_div2 at crossing pairs is 70 to
113 ps at SS and between clk_core and clk_div4 100 to 139 ps, against
the 80 ps limit. Port registers lie within -14 to +25 ps of their
clock's mean at SS and FF. Worst setup and hold per crossing direction
are positive, the lowest 187 ps setup (clk_div4 to clk_core) and
13.6 ps hold at SS.

3. Diagnosis
============

Routing use averages only 46%, and all of the overflow lies in the south
half, at x 68 to 238 um and y 0 to 56 um (lanes 2 to 6), mostly on M2
(15,228) and M4 (29,369). The macros block M1 to M4, so each macro
column cuts the horizontal routing across the lane area. Removing 6,000
hold buffers did not change the overflow, so they are not the cause.
The fix is at the floorplan: wider channels, soft blockages in the
channels, or another macro arrangement. A change of route settings alone
will not fix it.

The divided clocks pass the divider flop, an inverter, the clock
multiplexer and a lane clock gate before their tree starts, which puts
them about 80 ps above their target while clk_core is near its own.
Placing the divider next to the clk_core root and upsizing those cells
gained about 120 ps, which was not enough. The two-sided insertion
targets and the 80 ps crossing skew need either a divider taken from
ahead of the clk_core multiplexer or a decision on the targets.

4. Not run
==========

Detailed routing, fill, GDS, the full sign-off run, shift-mode hold
repair, the final SS hold pass and clock-pin slew at TT were not run.
The scan shift check passed on the stitched netlist and failed, as it
should, on a copy with one SI tied low ("chain 7 does not carry its
input to scan_out[7]").
