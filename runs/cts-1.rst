==================================================
cts-1: clock tree decisions moved to the CTS stage
==================================================

1. What was run
===============

The trial code of commit 3601883 changed flow/cts.tcl and
flow/clocks.tcl in three ways. The divided root gates are put back
beside the clock multiplexer after the tree is built and fixed there
with it. Each port register group gets leaves of its own, at most 40
registers within 20 um each, fed from the net above the old leaf or from
the old leaf, whichever lands nearer the clock's mean. A leaf is split
when its estimated worst slew plus 20 ps exceeds 55 ps. Commit bb986fc
takes the trial out again, for the reasons in section 4.

Every run started from clean-1's scan.odb (release 1.0's placement, no
lane fences) at 4 threads on a loaded machine, with make kept from the
stages upstream (-o scan.odb). Nothing was routed or extracted.

====== ============================================================ ===================
Run    Content                                                      Stages
====== ============================================================ ===================
cts-1a root gates, port leaves fed two levels up, slew split        cts, hold, grt
cts-1b root gates, port leaves fed from the branch or leaf, <= 20   cts, hold, grt
       um, slew split (the code of 3601883)
cts-1c cts-1b with clk_div2 and clk_div4 targets of 397 and 392 ps  cts, hold (stopped)
====== ============================================================ ===================

2. Root gates
=============

OpenROAD's clock_tree_synthesis moves every clock gate to the centre of
the net that it drives. In clean-1's scan.odb the multiplexer sat at
(74.3, 80.2) um and cts.tcl put the root gates 2.16 and 4.32 um beside
it. In cts_tree.odb the multiplexer lay at (147.5, 63.7) um and the
gates at (141.4, 74.0) and (135.4, 89.6) um, and they stayed there until
the ECO's split pass moved them 16.4 and 38.1 um back to the
multiplexer (clock pin slews 108.1 and 109.4 ps). The longer multiplexer
net also slowed clk_core: its extracted mean fell from 325.8 ps on
route.odb to 301.0 ps once the gates had moved. In cts-1b the gates stay
2.16 and 4.32 um from the multiplexer through hold.odb.

3. Figures at the tree stage
============================

The table gives the figures at SS on the placement estimate, clean-1's
cts.odb against cts-1b's.

=================================== ===================== =====================
Figure                              clean-1               cts-1b
=================================== ===================== =====================
Means clk_core, clk_div2, clk_div4  350.2, 401.3, 398.1   347.7, 402.7, 399.1
Skew, same order                    22.0, 28.1, 37.5      38.1, 30.2, 49.8
Worst register leaf slew            70.6 (3 over 55)      36.3 (none over 55)
PMA input registers from the mean   -9.4 to +8.3          -14.7 to +17.1
mac_strobe register                 -6.8                  -10.6
MAC output registers                -12.7 to +15.0        -10.8 to +18.0
Worst crossing pair by lane         51.1 to 75.6          54.3 to 84.4
Setup after the tree, clk_core      +2.8                  +2.8
Setup after global route            -16.3                 -25.2 (2 endpoints)
Hold buffers before detailed route  8,817                 8,258
Overflow at global route            0                     0
=================================== ===================== =====================

The slew split was calibrated with scripts/clock_estimate.tcl on
clean-1's route.odb and route_ss.spef (471 leaves at SS): the estimate
reads the worst pin of a leaf low by 3.7 ps on average, 21.8 ps at the
99th percentile and 29.3 ps at worst. With 20 ps added, 43 leaves are
flagged and all 8 that the split pass split are among them.

In cts-1a two-level feeds put 13 MAC output leaves on one clk_div4
branch net, whose other leaves then came 50 ps late (clk_div4 spread
82.6 ps). cts-1c ended the tree with the same means as cts-1b, since
the root pads come in steps of about 20 ps.

4. Decision
===========

The trial is not in the flow of the release attempt. Its port leaves
spread the PMA input registers wider than release 1.0's tree, lanes 6
and 7 passed 80 ps at their worst crossing pairs on the estimate, and
setup at global route was 9 ps worse (not traced). With the root gates
beside the multiplexer from the start, clk_core sits near 340 ps
extracted before the slow pass adds its lane pads of 17 to 40 ps, so
that pass would stop at clk_core's 350 ps cap (FLW 49). The root gate
fix needs lower clk_core targets, or lane pads decided at the tree stage,
before it can go in.

The family offsets were estimated on clean-1's cts.odb at FF in the
functional mode: every picosecond of gap between the clk_core and
divided families at SS is worth about 50 to 60 hold buffers at FF, and
moving the divided clocks 3 and 8 ps earlier would cut the hold
shortfall by 14.6%. Lower divided targets alone did not move the means
(cts-1c), so finer root pads are needed first.

5. Not run
==========

No detailed route, extraction, ECO pass or sign-off ran on the trial,
and it was not judged on the fenced placement. The root gates' clock pin
slew and the scan paths between the trees in shift mode were not
measured.
