===============================================================
route-19: lane 0's fence alone at 0.50 density
===============================================================

Route-17's fences at 0.50 routed with no violation but narrowed the
north band, along which the status snapshots spread, and ring_clk
spread over 224.5 ps on its routed wires. Commit c799f9d sized lane 0's
fence alone at 0.50, since the keep-out closes only lane 0's channel on
the west, and the other lanes at 0.65 as in clean-3, with the ring
node's fence over the strip. Clean-3's synthesis was placed at 12
threads; the run was stopped in the tree stage once the placement had
been measured.

The table gives the cells' share of the rows in each channel's south
30 um at placement, against clean-3 (all lanes at 0.65, no strip fence)
and route-17 (all at 0.50, ring node fenced).

========== ============ ============ ============ ============
Height     Lane 0       Lane 1       Lane 2       Lanes 3-7
========== ============ ============ ============ ============
0-10 um    67%          77%          77%          64-78%
10-20 um   70%          86%          84%          64-78%
20-30 um   60%          73%          73%          60-70%
clean-3    82, 82, 75%  72, 73, 74%  71, 69, 67%
route-17   62, 63, 54%  55, 57, 57%  58, 61, 57%
========== ============ ============ ============ ============

Lane 0 was relieved, but lanes 1 and 2 packed to 86 and 84% from 10 to
20 um, above the 82% at which clean-3's lane 0 failed detailed routing
once its cells had grown by the hold repair. The change was taken out
(58eb8a8), and main keeps route-17's fences. The ring_clk tree over the
status snapshots remains the open item of that floorplan.

No layout picture of this run exists. Its database was written over
when the picture was drawn afterwards: make, run from main's checkout
on the run's results folder, rebuilt the stages from the floorplan with
main's fences (route-17's), so the picture would have shown another
layout, and it was not kept.
