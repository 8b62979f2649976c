==========================================================
route-14: port pass at FF on route-13's final database
==========================================================

1. Start
========

Route-13 (runs/route-13.rst) passed sign-off and missed one own target:
lane 5's clk_core input port registers lay up to +27.2 ps from
clk_core's mean at SS against the plan's 25 ps (plan section 5.4). Two
attempts had not closed it: lane pads by crossing offset (route-11,
+26.9 ps) and trim-pass pads, which mend only early port registers
(route-12, +27.2 ps). Route-14 is the third attempt, a new last ECO
pass, the port pass (f28d513, with the port groups moved into one file
by 68b4912):

=========================== ============================================ ============================================
Miss in route-13            Cause                                        Change
=========================== ============================================ ============================================
lane 5's 33 word and        lane 5's clk_core pads (58.9 ps), which      the port pass lists at SS every port
word_valid registers +21.8  bring its crossing pairs within 80 ps,       register over 20 ps late, with the port
to +27.2 ps from clk_core's make its whole clk_core tree late, and        registers of its group below the same net
mean at SS (limit 25)       these registers sit on two leaves two        two levels up, gives each group a leaf
                            levels below the lane's gate                 buffer on that net, and repairs hold at FF
=========================== ============================================ ============================================

The slew pass now writes eco_slew.odb, and final.odb comes from the
port pass. The run: build/r16 with the slew pass's output linked from
route-13's final database (build/r15/final.{odb,def,v} as
build/r16/eco_slew.*), then ``make FLOW_RESULTS=build/r16 THREADS=5 -o
build/r16/eco_slew.odb build/r16/final.odb``.

2. Analysis before the change
=============================

An analysis session on route-13's final database, on the clock
report's SS and FF extraction (build/lead analysis scripts, not
committed), traced each late register's clock path. All 33 lie below
lane 5's clk_core gate (u_clock_reset.g_lane[5].u_core_gate.u_cell, an
ICGx3 behind pads of BUFx4, BUFx4 and BUFx6f), on leaves 6 and 7 (41
loads each) below clkbuf_1_0__f, below clkbuf_0. Arrival of the late
edge on the timer (ps):

================================ ======= =======
Point (lane 5's clk_core tree)   SS      FF
================================ ======= =======
gate output                      314.5   199.7
clkbuf_0 output                  334.5   212.7
clkbuf_1_0__f output             356.7   227.3
leaf 6 and 7 outputs             385.2   246.1
word register clock pins         385.9   246.9
                                 to      to
                                 391.9   252.7
================================ ======= =======

A what-if in the same session moved the 33 clock pins to a new buffer
on clkbuf_0's output net, with the new net's wire taken as a lumped
load:

========== ========= ============= ============ =============================
Buffer     Wire      Clock pins,   Clock pins,  Worst hold from them at FF
                     SS            FF
========== ========= ============= ============ =============================
BUFx16f    10 fF     360.3         229.2        -5.1 (gearbox.block[16]/SI)
BUFx16f    25 fF     365.2         231.9        -1.5
BUFx8      10 fF     371.1         234.9        -2.0
BUFx8      25 fF     380.0         239.4        +3.2
========== ========= ============= ============ =============================

The registers' hold paths at FF into other registers, before the
change, are five scan paths (+13.9 ps to g_lane[6].handoff.held_block[63]/SI,
+14.4 to gearbox.block[16]/SI of lane 5, +24.2, +24.6 and +30.2) and
D paths from +45.6 ps up; the functional and shift modes read the same
paths. Moving the registers a buffer level earlier therefore needs a
hold repair at FF on a few scan inputs, which the slew pass at SS
cannot do: the port pass runs at FF, on a list that a session at SS
writes first.

3. Port pass
============

::

    Port list: clk_core input, 33 registers below clknet_0_g_lane\[5\].u_lane.block_lock_fsm.clk_core, 21.8 to 27.2 ps from the mean of 335.9 ps
    Port list: 33 registers later than 20 ps, 1 groups listed
    ECO port pass: 33 registers from below clknet_0_g_lane\[5\].u_lane.block_lock_fsm.clk_core to port_leaf_0 (BUFx16f_ASAP7_75t_SL), clock at FF 246.9 to 252.7 ps before, 227.3 to 227.3 ps after (new leaf without wire)
    ECO port pass: 1 groups, 33 registers moved
    ECO hold repair in func mode at FF: 9 buffers (limit 100)
    ECO touched 22 nets, 0 of them on abutting cells
    ECO route: 22 nets to route
    ECO route: 0 violations

The hold repair found 8 endpoints under the 10 ps margin, worst
-7.5 ps at gearbox.block[16]/SI, and inserted 9 buffers. The route took
2,259 s at 5 threads (96 violations after its first iteration, 0 after
the third), in one try, with no DRT-1231 stop. The first try of the pass
read 109,888 touched nets: eco_ports.tcl, sourced into eco.tcl's scope,
had overwritten eco.tcl's record of the cells before the repair; it
was stopped before its route, and the pass now runs in a procedure of
its own.

4. Own checks
=============

``make FLOW_RESULTS=build/r16 THREADS=2 -o build/r16/eco_slew.odb -o
build/r16/final.odb -k clock-report-ss clock-report-ff``:

::

    CLOCK REPORT PASS at SS
    CLOCK REPORT PASS at FF

========= ===== ====== ====== ======== ====== ====== ========
Clock     Pins  Mean   Least  Greatest Skew   Skew   Window
                SS     SS     SS       SS     FF     SS
========= ===== ====== ====== ======== ====== ====== ========
clk_core  2,799 335.9  315.8  374.0    58.2   39.1   325-350
clk_div2  3,386 389.2  370.4  409.1    38.8   35.8   385-420
clk_div4  9,563 386.0  354.8  428.5    73.7   75.3   385-420
ring_clk  953   274.7  264.6  281.0    16.4   15.5   none
========= ===== ====== ====== ======== ====== ====== ========

================================ ==================== ====================
Port registers from the mean     route-13, SS / FF    route-14, SS / FF
================================ ==================== ====================
clk_core inputs (264)            -16.8 to +27.2 /     -16.8 to +7.8 /
                                 -12.3 to +16.1       -12.3 to +5.9
mac_strobe                       -15.3 / -12.2        -15.3 / -12.2
clk_div4 outputs (1,168)         -3.7 to +14.2 /      -3.7 to +14.2 /
                                 -5.1 to +11.9        -5.1 to +11.9
ring_clk inputs and outputs      -10.1 to +3.3        -10.1 to +3.3
================================ ==================== ====================

The word registers moved 19.4 ps earlier at SS at the latest (from
+27.2 to +7.8 ps), within a few ps of the what-if. The crossing pairs
did not move (clk_core to clk_div2 up to +75.9 ps, clk_div4 to clk_core
down to -73.9 ps at SS; +58.6 and -57.2 ps at FF), since these
registers launch to no divided clock.

The make run's own final stage came back when the stamps of 68b4912
were read: the factoring of the port groups changed the port pass's
files, and its list, rerun at SS, was byte for byte the same. That
second pass was stopped before its route and the database of the
first kept.

``signoff run signoff/pcs_rx.toml -D results=build/r16 -j 4 --only
slack,clocks,electrical --out build/signoff/r16t`` at 68b4912:

::

    PASS  electrical   13 of 13 items passed, 862 s
    PASS  slack        48 of 48 items passed, 865 s

The run was stopped before its clocks check ended, since the clean
checkout's sign-off (run clean-1) judges the same database in full.

5. Same database from a clean checkout
======================================

The clean clone's ``make signoff`` (run clean-1) reached the same final
database: its final.def and final.v have the same MD5 sums as
route-14's (0f398cf5... and 662486a0...), and its slew pass's
eco_slew.def the same as route-13's final.def (75d0584d...). Sign-off
on that database is recorded in runs/clean-1.rst.

.. image:: route-14/units.png

Route-14's final database by unit (make unit-image, without wires).
