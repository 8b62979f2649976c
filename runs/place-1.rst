=======================================
place-1: first placement of the full design
=======================================

1. Result
=========

The first synthesis of the full RTL gave 89,801 cells against the
planned 49,000, with 16,742 flops against the 11,200 first estimated.
ABC's area script gave 90,932 cells and 2% less area, so the count comes
from the RTL and not from the synthesis settings. The outline was then
set from the synthesized area at 46% utilization and a ratio of two.
After the scan flop swap, ties, taps and repair the design was placed
and repaired with SS setup met on every clock. Flow run on the working
tree of commit fbe922a, 8 threads.

::

    cells 93525, area 13840.4 um2, LVT 30.4%, RVT 69.6%, SLVT 0.0%
    FLOORPLAN CHECK PASSED: 15 items
    SIGNOFF PARTIAL pcs_rx (not signed off): 5 passed

.. image:: place-1/placed.png

2. Figures
==========

The figures of the run are listed below.

========================== ==========================================
Figure                     Value
========================== ==========================================
synthesized cells          89,801
placed cells               93,525 (taps and endcaps aside)
cell area                  13,840 um2, plus 3,745 um2 of macros
outline                    272.160 x 136.080 um, ratio 2.00
utilization                45.98%
clk_core setup WNS         +165.3 ps
clk_div2 setup WNS         +602.5 ps
clk_div4 setup WNS         +575.5 ps
ring_clk setup WNS         +2,526 ps
worst hold at SS           +22.5 ps (clk_div4)
worst hold at FF           -17.4 ps, 482 endpoints (clk_div4)
SLVT share                 0%
========================== ==========================================

3. Diagnosis
============

The FF hold misses are all at the macros' 50 ps hold on their write data
and address pins with ideal clocks. They are left to the hold repair
after the clock tree, where the macro clock pins join the register tree.
The worst clk_core path is the 16-bit saturating bad-header counter in
block_lock, 13 logic levels, with 165 ps to spare before the clock tree
and routing. The output registers do not sit against the north pins,
which leaves a band along the north edge nearly empty.

4. Not run
==========

Global routing, the clock tree and every later stage were not run in
this record, so there is no congestion figure yet.

5. Floorplan check on a bad input
=================================

The floorplan check was run once on a copy of the placed database with
one macro moved up by 10 nm and mac_strobe moved to the west edge. It
reported "macro y 28.042 off the 0.048 um grid" and "mac_strobe on west,
not north" and exited with code 1.
