===============================================================
route-18: strip west of lane 0 fenced for the ring reset synchronizer
===============================================================

1. What was run
===============

Route-17's split pass had read ring_clk spread over 224.5 ps and
clk_div4 over 114.2 ps on its extracted wires, with the configuration
transfer's registers west in the north band, near the fenced ring
node. Commit 774e6ef fenced the strip west of lane 0 for the ring reset
synchronizer alone (5 cells), so that the ring node and configuration
transfer could sit with the status snapshots, and still kept other
logic out of the strip. Clean-3's synthesis was taken through global
route at 3 threads on cores 12 to 14, beside route-17's ECO stage, and
stopped as global route ended (its database was written).

2. Results
==========

The placed channels' south 30 um held 51 to 63% of their rows (lane 0:
63, 62 and 54%; route-17: 54 to 72%), and the strip held the
synchronizer and 34 um2 of lane 0's cells. Global route had no overflow,
setup at +18.2 ps at SS, and 7,783 hold buffers before routing (2,827
at the tree, 4,542 at FF in the functional mode, 263 and 151 in the
shift mode).

The tree did not gain what the change was for. Its means after the
root pads were, on the estimate at SS::

      clock      pins        count      mean     least  greatest    spread
      clk_div4   register     9563     420.3     402.2     452.0      49.8
      clk_div2   register     3386     418.3     400.3     443.5      43.2
      clk_core   register     2799     357.4     348.5     367.7      19.2
      ring_clk   register      953     280.9     205.5     301.9      96.5

ring_clk spread over 96.5 ps (route-17 70.1 ps, clean-3 19.5 ps). On
the tree stage's database the earliest and the latest ring_clk
registers were both status snapshots in the north band, at x = 165 to
173 um (221 ps) and x = 237 to 248 um (325 ps). The ring_clk spread
comes from the status snapshots, which the narrower north band of the
0.50 fences stretches along the die, and not from the strip.

3. Decision
===========

Main keeps route-17's floorplan, with the ring node fenced in the strip
(dea70c1). The ring_clk tree over the status snapshots is open: no ECO
pass pads ring_clk, and the clock report holds every domain to 80 ps.

No layout picture of this run exists. Its database was written over
when the picture was drawn afterwards: make, run from main's checkout
on the run's results folder, rebuilt the stages from the floorplan with
main's fences (route-17's), so the picture would have shown another
layout, and it was not kept.
