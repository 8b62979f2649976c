==========================================
place-3: lane fences in global placement
==========================================

1. What was run
===============

Release 1.0 imposed no placement region, and the placer moved the lanes
out of their columns: in its final database 17.9, 17.5, 39.3, 50.9,
39.5, 21.3, 52.9 and 94.4% of the flops of lanes 0 to 7 lay in their own
column, lane 0 sat over the strip above the keep-out and lane 5 north
of the macro band (mean y 78.6 um). Commit 39809e0 gives each lane an
EXCLUSIVE fence over its column in floorplan.tcl (create_lane_fences
in flow/units.tcl) and removes the channel density blockages, which no
longer fit beside the fences.

The run used synthesis of release 1.0 and `make FLOW_RESULTS=... grt`
at 4 threads on a loaded machine, from the floorplan. It reached
detailed placement and repair; the stages after repair were stopped
with the session of the run and are judged in clean-2 instead.

2. Fence geometry
=================

Each fence runs in x from its lane's macro x (24 um plus the lane
index times the column pitch of 31.02 um, on the site grid) to the
next lane's, and for lane 7 to the die edge. In y it runs from the south
edge to the macro stack top plus a rise that holds the lane's cells
grown by 1.18 (release 1.0's growth from placement to the final
database, 790 to 803 um2 placed and 900 to 943 um2 final) at a density
of 0.65 (review row R10), rounded up to two rows.

============================== ======================================
Quantity                       Value
============================== ======================================
Fence top                      64.80 um (lane 7) to 66.42 um
Row area in a fence            1,439 to 1,467 um2
Lane cells at placement        795 to 808 um2, 55% of the fence rows
============================== ======================================

3. Region type and the legalizer
================================

INCLUSIVE and EXCLUSIVE fences gave the same global placement, and the
legalizer failed the same way on both (464 tie cells of no group inside
the fences, DPL-0036), so the fences are EXCLUSIVE. Kept for the
legalizer, they failed check_placement::

    [ERROR DPL-0033] detailed placement checks failed.

132 cells failed the region check (DPL-0008) after routability-driven
placement and 88 after plain placement, every one of them in the top
row of its fence. The check appears to test each cell one row above
where it lies, since the core's bottom row is removed; this was read
from the placer's source and not proven. With the top row of each fence
blocked, the legalizer still filled it (117 DPL-0004, 111 DPL-0008), and
each detailed_placement with groups took about 5 minutes at 4 threads.
The fences therefore steer global placement only, and place.tcl
removes them before the legalizer, which then moved no cell more than
17.8 um. Cells added by later stages join no group.

4. Figures at placement
=======================

The table compares this run's place.odb with release 1.0's (lane shares
of the release's flops from its final database).

============================== ============================== ==============================
Per lane 0 to 7                place-3                        Release 1.0
============================== ============================== ==============================
Own cells in own column (%)    95.8 93.9 94.2 94.7 95.5 96.3  15.0 17.0 33.3 51.4 31.8 19.8
                               96.3 93.4                      43.3 90.7
Flops in own column (%)        97.0 89.3 89.6 90.2 93.2 94.1  17.9 17.8 40.3 50.9 39.5 20.7
                               94.8 92.0                      51.9 94.4
Farthest PMA input register    8.8 8.0 9.9 5.3 5.8 4.7 5.5    85.5 114.5 94.8 51.2 77.8
from its pin (um)              21.8                           90.8 81.6 89.5
============================== ============================== ==============================

The lanes' mean y lies between 29.0 and 32.6 um. The picture
(runs/place-3/units.png, cells by unit as in the README) shows each lane
in its column up to about 66 um, with the deskew control and crossbar
in the north band and over the strip above the keep-out, and the
register ring at the east end of the band.

Setup at SS after detailed placement was -132.4 ps on clk_core (11
endpoints, TNS -539.8 ps, release 1.0 +17.5 ps), on the paths into the
clk_div4 reset synchronizer; repair placed 2 buffers and resized 2
cells, and ended at +31.3 ps.

5. Floorplan check
==================

Two items join the floorplan check. Each lane's own cells, by the unit
assignment of flow/units.tcl, must lie at least 90% in the lane's
column, judged on the cell centre's x. Each register whose D input comes
from its lane's pma_data or pma_valid pins must lie within 50.66 um of
its pin (Manhattan): the channel width of 22.66 um plus the even
macro's height of 28.0 um, so that any point in the south half of the
lane's own channel is within the limit of every pin of the lane.

`make check-floorplan` on place-3's place.odb passed 18 of 20 items (two
wire items are not checked without wires). Release 1.0's place.odb
fails both new items in every lane. `make check-floorplan-bad` moves
lane 1's own cells three column pitches east in a copy of the placed
database, and the check failed on exactly the two new items (lane 1 at
0.0%, 33 registers up to 97.9 um from their pins), which the target
expects.

6. Not run
==========

The stages after repair, global route figures (overflow, hottest
square) and the lane shares on a routed database were not measured in
this run. The placement stage took 348 s at 4 threads on a loaded
machine, and no run at the same thread count without fences was made.
