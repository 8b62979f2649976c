===============================================================
route-17: lane fences at 0.50 and the ring node's fence
===============================================================

1. What was run
===============

Clean-3's synthesis (f71c1d3, whose synthesis inputs 4ad9606 keeps)
was placed with the lane fences sized at 0.50 density and an EXCLUSIVE
fence for the ring node (u_register_ring.u_node, 66 cells) over the
strip west of lane 0, from the rows above the keep-out to the top of
the lane fences (commit 4ad9606). The stages through global route ran
at 3 threads on cores 12 to 14 beside clean-3's detailed route, since
it was not known whether the fences would route; the detailed route
and every later stage ran at 12 threads in ``make signoff
FLOW_RESULTS=... THREADS=12 SIGNOFF_JOBS=6`` from 14:13 UTC, on a
worktree of 4ad9606, once clean-3 had been stopped. The flow is
deterministic only at a fixed thread count, so a ``make signoff`` of
the same commit at 12 threads throughout would not give this layout
byte for byte.

2. Placement and global route
=============================

The fences end 79.4 to 81.0 um above the south edge, each 42% full at
placement. The placed database passes the floorplan check, with 95.0 to
96.3% of each lane's cells in its own column and every PMA input
register within 33.3 um of its pin. runs/route-17/units.png shows the
globally routed database, cells by unit: the strip west of lane 0
holds the ring node and 46 um2 of lane 0's cells that the legalizer
moved there, and no shared logic (clean-3: 71 um2 of deskew control
and 48 um2 of crossbar).

The table gives the cells' share of the rows in each lane's channel
(22 um east of its macro) by height, against clean-3's.

============ ========== ============ ============ =============
Database     Height     Lane 0       Lanes 1-7    clean-3 lane 0
============ ========== ============ ============ =============
place.odb    0-10 um    62%          55-72%       82%
place.odb    10-20 um   63%          57-65%       82%
place.odb    20-30 um   54%          57-64%       75%
grt.odb      0-10 um    71%          63-78%       82%
grt.odb      10-20 um   67%          63-73%       95%
grt.odb      20-30 um   63%          66-78%       91%
============ ========== ============ ============ =============

================================ ============= =============
Figure                           route-17      clean-3
================================ ============= =============
Setup after global route (SS)    +140.4 ps     +10.4 ps
Hold buffers before routing      7,044         6,286
Overflow at global route         0             0
Demand M2 to M7                  36.98%        34.56%
Wire length at global route      1,370,536 um  1,290,526 um
Clock means after the tree (SS)  355.3, 417.2, 360.8, 421.7,
                                 421.8 ps      416.5 ps
ring_clk spread after the tree   70.1 ps       19.5 ps
================================ ============= =============

The ring node's registers sit next to the ring_clk pin, so the ring_clk
tree now spans the die from the strip to the status snapshots in the
north band, and its spread on the estimate rose from 19.5 to 70.1 ps.

3. Detailed route
=================

The detailed route took 2,425 s at 12 threads and ended with no
violation after iteration 11:

========== ============ ============
Iteration  route-17     clean-3
========== ============ ============
0          51,803       44,307
1          15,647       11,500
2          13,951       9,855
3          1,321        2,334
4          180          1,603
5          112          1,434
6          65           1,131
7          19           1,100
8          4            991
9          4            963
10         4            618
11         0            538
========== ============ ============

4. ECO stage
============

The split pass split nine clock leaves over the slew target, among
them ring_clk's leaf 24 (11 registers over 100.2 x 14.0 um, 117.5 ps
of slew, three parts), and moved both divided root gates to the
multiplexer. Its held route of 148 nets ended with 3 violations after
20 iterations, so eco_route.sh routed the whole database, which ended
with none; the route took 1,366 s in all.

The slow pass read the split database's extracted wires at SS::

      clock      pins        count      mean     least  greatest    spread
      clk_div4   register     9563     410.0     360.3     474.5     114.2
      clk_div2   register     3386     370.4     352.7     386.1      33.5
      clk_core   register     2799     304.1     294.2     317.4      23.2
      ring_clk   register      953     353.0     233.9     458.5     224.5

clk_div2 was padded by 36.8 ps to its window, and the lanes' clk_core
gates by 44.6 to 70.7 ps, but three pad stages left lanes 1 and 2 at
88.1 and 91.0 ps on their worst crossing pairs against the 70 ps target
(wanted 88.8 and 91.4 ps). The pass added 1,585 cells in its electrical
repair and 308 hold buffers and touched 9,102 nets, so its route was a
whole-database route, whose first iteration read 66,562 violations. The
make was stopped there at 15:38.

Commit cef25d4 lets a pad chain have up to five stages and reads the
chain's delay whole at every try. Run on the same extracted wires, the
clock step then gives every lane's worst pair 58.1 to 70.5 ps and
clk_core an expected mean of 369.4 ps (clk_div2 407.2, clk_div4
409.9 ps). The ECO stage was started again on cef25d4 at 15:38, from the
split pass, since every ECO pass depends on eco_clocks.tcl. Its slow
pass printed the same pads and expected offsets as that trial, and the
make was stopped at 16:09 in the slow pass's whole-database route, to
give its cores to route-19, since this layout cannot meet the skew
target below.

The ring_clk spread of 224.5 ps and the clk_div4 spread of 114.2 ps on
the extracted wires miss the 80 ps skew target within each domain, and
no ECO pass pads ring_clk. The earliest ring_clk registers are the
configuration transfer's in the north band at x = 54 to 105 um (271 to
331 ps), the ring node's in the strip at 350 ps, and the latest the
status transfer's request synchronizer at x = 214 um (445 ps); the
configuration transfer's clk_div4 registers followed the ring node west
and arrive at 438 to 467 ps. Route-18 fenced the strip for the ring
reset synchronizer alone, and ring_clk spread wider on the tree's
estimate (96.5 ps against 70.1 ps), among the status snapshots, so the
ring_clk tree over the snapshots is the open item, not the strip.

5. Clock leaves on the extracted wires
======================================

Each leaf's register arrivals at SS on the split pass's extracted wires
(arrival_max_rise, with the derates) show that the spreads lie between
branches of the trees, not inside leaves:

- ring_clk, 41 leaves: the earliest at x = 142 to 161 um in the north
  band, 251.6 to 266.8 ps; the latest at x = 190 to 236 um, 490.5 to
  503.7 ps, each leaf within 14 ps.
- clk_div4, 272 leaves: the lanes' deskew buffer leaves from 387.9 ps
  (lanes 0, 1 and 6); the leaves of the ungated root branch
  (clk_div4_root_regs) at x = 107 to 130 um, y = 84 to 113 um, the
  latest, 492.2 to 510.7 ps.

The tree builder balanced these branches on its estimate (ring_clk
70.1 ps, clk_div4 38.4 ps after the root pads), and the routed wires
part them by about 240 and 120 ps.

The clock path of a late and an early ring_clk register shows where
(arrivals at the drivers' outputs, SS, extracted)::

    snapshot_q[869]  clkbuf_leaf_7_ring_clk_root  (221.1, 129.6)  493.9 ps
                     clkbuf_1_1_0_ring_clk_root   (161.1, 101.8)  197.4 ps
                     clkbuf_0_ring_clk_root       (126.0, 101.8)  155.6 ps
                     u_clock_reset.u_ring_mux     (135.8, 100.2)  125.3 ps
    snapshot_q[717]  clkbuf_leaf_4_ring_clk_root_split2 (161.9, 113.1)  247.6 ps
                     clkbuf_1_1_0_ring_clk_root   (161.1, 101.8)  197.4 ps

One branch buffer drives leaf buffers up to 88 um away, and its net
takes 296 ps to the farthest against 50 ps to the nearest. The trim
pass puts repeaters on such branch nets (over 50 um, over 150 ps of
slew), but only in the trees below clk_core's and the divided clocks'
roots, so ring_clk's branch nets get none.
