============================================
route-15: ECO route with the kept wires held
============================================

1. Where an ECO route spent its time
====================================

Release 1.0's ECO routes ran detailed_route on the whole database. In
clean-1 the port pass's route of 22 nets took 1,395 s at 10 threads on
a loaded machine (644 s on an idle one), against 2,177 s for the first
detailed route of every net. Its router log splits as follows.

============================== ===========
Step                           Time
============================== ===========
Pin access, every cell         7:57
Track assignment               0:47
Iteration 0                    6:43
Iteration 1                    6:21
Iteration 2                    0:01
============================== ===========

The router turns iterations 0 to 2 into its incremental mode when nets
have wires, and then routes only the nets without, but it still builds
and checks a worker for every 7 x 7 gcell region of the die, since
every region holds wired nets. A trial with pin access skipped alone
(-no_pin_access) still took 12:38 for iteration 0 at 6 threads.

2. Held route
=============

Commits 7f9c10c and 7b6437c change flow/eco_route.tcl. Every net that
keeps its wires is held for the route as a special net, its wires
copied into special wire shapes (flow/eco_route_hold.py reads them from
a DEF of the database), so that the router sees them as fixed shapes
and works only in the regions of the nets it routes. The router rewrites
the wires of every signal net when it ends, so the held nets' own wires
and guides are kept apart and put back afterwards. A first trial that
made the nets special and left their regular wires in place routed 200
shorts across them (check_drc), since the router reads no regular wire
of a special net.

The route reuses the access points that the last route stored, and runs
no pin access. A new or resized cell takes the pin access class and the
preferred access points of a placed twin: the same master, orientation
and non-default rule at the same offset to the M1 to M3 tracks.

3. Port pass of route-13's final database
=========================================

The input was route-14's placed database of the port pass
(final_placed.odb, 22 nets without wires), and its routed database
final.odb the reference. The trials ran at 6 threads (7f9c10c) and at
5 threads (7b6437c) on a loaded machine.

=================================== ======================== ========================
Figure                              Whole database route     Held route
=================================== ======================== ========================
Route step                          644 s idle, 10 threads   285 s (6 threads),
                                    (1,395 s loaded)         261 s (5 threads)
Router violations                   0                        0
22 routed nets, wire and vias       310.8 um, 597            311.4 um, 617
All nets, wire and vias             973,416.7 um, 1,299,571  973,417.2 um, 1,299,591
Untouched nets with changed wires   0                        0 of 109,715
Nets that differ from final.odb     n/a                      13, all among the 22
Opens on the 22 nets                n/a                      0
=================================== ======================== ========================

Of the 285 s, loading and access points took 41 s, the held shapes 29 s,
the route with its restore 151 s (track assignment 18 s, two iterations
48 s), fill and checkpoint 46 s, the DEF and netlist 12 s. check_drc on
the whole routed database reports 643 markers, none on the 22 nets, and
the same 643 on the input's wires, which no route touched; sign-off's
DRC is the judge of the layout.

4. Large passes
===============

A held route of clean-1's FF pass (9,079 nets, 2,682 hold buffers) took
11:17 and 11:39 for iterations 0 and 1 at 6 threads, against about 7
minutes each for the whole database at 10 threads, and stalled at 104
violations from iteration 6 on, 93 of them M2 shorts at new hold
buffers, where held M2 wires ran over their pins. Two changes followed
in 7f9c10c and 7b6437c. The nets whose M1 or M2 shapes lie over a
changed cell, or within one M2 pitch of it, are routed again with the
pass's own nets, in place of the rule that routed the nets of abutting
cells again (4,661 such nets on the FF pass). A pass of more than 2,000
changed nets is routed as a whole database, and a held route that ends
with violations is routed again as a whole database in a new session.
In clean-1 that limit holds the split, trim, settle, electrical, slew
and port passes (10 to 1,388 nets) and routes the slow and FF passes
(5,690 and 9,083 nets) as a whole.

The FF pass was then run again on clean-1's eco_ss.odb with 7b6437c's
eco.tcl (9,962 nets, 4,661 of them over changed cells) and its held
route, the limit raised in a copy of the script outside the
repository, at 4 threads on a loaded machine. The route came down to 2
violations after 20 iterations, 3,340 s in the router's steps, where
the earlier trial had stalled at 104::

    violation type: Short
        srcs: net:_042589_ net:net12587
        bbox = (134.1670, 87.3180) - (134.4110, 87.3360) on Layer M2
    violation type: Short
        srcs: net:_044024_ net:net12624
        bbox = (132.7250, 86.5280) - (132.9070, 86.5600) on Layer M6

so a held route of a pass this size is neither clean nor faster, and
the limit of 2,000 nets stays. The full route that the fallback then
started was stopped, since the whole-database route of this pass is
known from clean-1.

5. DRT-1231
===========

Clean-1's five restarts stopped on SI of snapshot_q[343], held_block[27],
invalid_count[0] and port_history[5][39], and on SE of hold_q[469], all
SDFHx1 flops that no pass moved. In every database of the chain each of
these pins had its preferred access point, its net kept its wires in
the placed database of the failing pass, and no cell within 1 um in its
row changed in that pass (the nearest new cells, hold13836 and
hold13837 beside hold_q[469], came two passes earlier). Each stop came
in iteration 2, the last incremental iteration, in a worker that ripped
up an untouched scan net because of a marker left by iterations 0 and 1
(4,089, 831, 171 and 742 markers after iteration 1 in the slow, FF,
shift and trim routes), and the pin then had no access point in that
session's own pin access. The cause is the whole-database route, which
recomputes pin access for every cell and rips up nets that the pass did
not touch, not the ECO's placement. The point in the router where the
access point is lost was not found.

A held route cannot stop so: an untouched net is never ripped up, and
no pin access runs. The slow and FF passes, routed as a whole database,
can still stop on DRT-1231, and eco_route.sh still restarts them, each
restart reported as a failure of the route.
