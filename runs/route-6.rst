=======================================
route-6: RTL register names, shift-mode hold, narrow leaves
=======================================

1. Changes
==========

Run route-6 took the frozen RTL of commit 38bcccc from synthesis to the
routed database on 14 threads, with the flow of commit 67935d2 (the
stage inputs equal those of d71965e). Each change answers a miss of
route-4's sign-off run:

============================== =============================================
Change                         Miss of route-4 it answers
============================== =============================================
Arrays mapped one flop per     rtl: 963 register next states differ, 497
entry before synthesis;        RTL registers without partner (widened
register variables keep their  memories named port_history[0][100] against
names                          the RTL's port_history[1][42])
Flops named after a port bit   parasitics, power, ir: the SPEF reader took
take their cell type as a      the port nets' nodes (mac_control[4]:90) for
suffix (1,160 flops)           pins of the flop named mac_control[4]
Clock gate delay arcs without  slack: 43 shift hold misses (-198.1 ps) that
their ENA/SE condition, as     the flow never timed, since the condition
sign-off reads them            dropped the gated clocks from the checks
test_mode buffered with        electrical: 1.86 ns slew at the clock gates'
scan_en at the scan stage      SE pins, 5,651 pins over 320 ps at SS
Leaves over 50 um in half      clocks: 187.6 ps clock slew at TT on a
perimeter split after the tree leaf of 40 registers over 72 x 24 um
Shift hold margin 20 ps, ECO   slack: hold -5.0 ps at FF after the ECO
hold margin 10 ps, ECO
repair_design at SS            electrical: 2 to 4 outputs over 46.08 fF
============================== =============================================

The bench fix of commit 43cfa34 is not part of the layout.

2. Synthesis and clock trees
============================

Synthesis gave 89,666 cells (route-4: 89,837). 16,738 of the 16,740
flop names are register names of the RTL as sign-off reads it (route-4:
15,870); the other two drive a port directly. The floorplan stage sized
the outline at 271.728 x 136.080 um and used the frozen 272.160 x
136.080 um, at 45.92% utilization.

The scan stage's electrical repair, with test_mode and scan_en free,
found 172 slew and 13 capacitance violations (route-4: 98 and 22) and
inserted 237 buffers. The tree step split 38 leaves with 39 buffers.
Arrival at SS after repair, on the placement estimate (cts.log), in ps:

========= ======== ======= ======== ======== =====================
Clock     Pins     Mean    Least    Greatest Spread (route-4)
========= ======== ======= ======== ======== =====================
clk_core  2,799    354.5   342.6    386.4    43.8 (46.0)
clk_div2  3,386    408.3   379.9    432.3    52.4 (62.0)
clk_div4  9,603    410.9   384.9    454.2    69.2 (68.6)
macros    16       420.0   392.5    454.6    62.1 (48.4)
ring_clk  952      226.5   211.7    238.8    27.1 (13.1)
========= ======== ======= ======== ======== =====================

3. Hold repair and global route
===============================

With the sign-off form of the clock gate arcs the shift pass at SS saw
the ring_clk handshake paths for the first time: -191.7 ps, 38
endpoints before repair (route-4's flow: +18.1 ps), +20.1 ps after 285
hold buffers. The shift pass at FF, with the same 20 ps margin, found
15,587 endpoints under the margin, nearly every scan path, and inserted
14,759 hold buffers (+5.8% area), ending at -3.4 ps on one endpoint.
That margin was a mistake: commit 2d88f64 keeps 20 ps at SS only. The
run went on with these buffers, because a restart from the hold stage
would not have reached a final database in this session.

Global route ended with 572 overflow (route-4: 44), M4 244 and M6 203.
On its parasitics setup at SS was -7.0 ps (clk_core, 1 endpoint) and
hold -77.6 ps (clk_div4, 37 endpoints), -70.8 ps (clk_div2, 29) and
-11.4 ps (clk_core, 2). On the placement estimate of the same database
no hold path missed, so the misses come from the routes of congested
regions.

4. Function checks on the new netlists
======================================

Two sign-off runs with --only judged the new netlists before routing,
each in an out folder of its own:

================================ ==========================================
Run                              Result
================================ ==========================================
bench, RTL, bench of 43cfa34     pass, 17 of 17 items, 183 s
rtl and gatesim, -D results on   gatesim 24 of 24 items pass (the item
route-6's synth.v and            that failed was the stale pending row,
floorplan.odb (synthesis of      since removed); rtl open: 554 of 16,996
8a0e500)                         next states differ, 89 RTL registers
                                 without partner, in 1,801 s
================================ ==========================================

The gate simulation's netlist at the floorplan has no scan chains and
no tree, so the final netlist's gate simulation is still to run. Of the
89 registers without a partner, 64 are the marker payload bits
g_lane[*].u_lane.marker_lock_fsm.payload[31:24], which synthesis merged
with bip.marker_bip, loaded from the same block bits on the same clock.
Synthesis with -keepdc on every optimization, tried in a scratch build
and not committed, kept all 17,082 registers apart, but its 398 um2 of
extra cells sized the outline at 273.888 x 138.240 um, off the frozen
one, and the floorplan stopped.

5. Detailed route
=================

Detailed routing stopped after pass 20, in 8,668 s, with 9 violations
left (route-4: 0 after pass 13, in 5,742 s). Violations after each
pass, from the stage log:

    52,735  17,293  17,057  3,060  1,107  529  392  315  273  215
    134  111  106  104  90  37  36  36  10  10  9

Eight are metal spacing on M1 and M3 and one an end-of-line keep-out
on M4, all within about 5 um of the east edge of lane 5's odd macro
(near x = 179 um, y = 55 to 63 um). Their cause was not examined. The
ECO stage started on this database and was stopped in its first
extraction, to land, so route-6 has no final database, GDS or sign-off
run.

.. image:: route-6/route.png

The picture shows route-6's routed database before the ECO, supplies
hidden (flow/image.tcl, scaled to 800 pixels).
