=======================================
pcs_rx Integration Notes
=======================================

pcs_rx is the receive PCS for eight 25.78125 Gb/s SerDes lanes, and the
chip places 64 copies of it. Each copy takes 32-bit words from eight PMA
wrappers on its south edge, delivers up to 16 decoded blocks per
clk_div4 cycle to the MAC on its north edge, and joins the register ring
on its west and east edges. The behaviour at the ports is given in the
pcs_rx Interface Specification and the implementation in the pcs_rx
Design Plan. This note gives what a copy needs from the chip and what
the chip receives with it.

The views in hand are release 1.0's: they were written from the final
database of one make signoff on a clean checkout (run clean-1), on the
design and flow of commit ca6d30f, recorded in commit 63e8934. Release
1.0 is not signed off, and no later layout is: section 11 lists the
misses. Every measured figure in this note names the run it comes
from. The runs are listed below, and their records are
in runs/.

========== ==============================================================
Run        Content
========== ==============================================================
route-4    frozen RTL of commit 38bcccc to a final database and GDS (ECO
           flow 37db4be), with its clock report on extracted wires and
           two full sign-off runs
route-6    the same RTL to a routed database with the flow of commit
           67935d2, whose detailed route left 9 violations, with its ECO
           stopped and no final database
power-1    sign-off's parasitics, power and IR drop checks on route-6's
           routed database
views-2    hand-off views of commit c842116 written from route-4's final
           database and checked against it
divclk-1   divided clock testbench on the RTL of clock_reset and on a flat
           netlist of the block
crossing-1 crossing report on route-4's final database
route-9    routability-driven placement of RTL e348b71 (flow 0eaa36f) to
           a clean detailed route, and its ECO's SS pass with a sign-off
           run
route-10   route-9's routed database through the ECO stage of commit
           084cb92 (clock step, electrical, setup and hold at SS, hold at
           FF in both modes) to a final database, with a sign-off run
           that wrote runs/signoff.csv, the clock and crossing reports
           and the views check
route-11   route-9's routed database through the ECO of commits 04f022e
           to 6fb8047 (a clock split pass, then clock pads, electrical,
           setup and hold at SS, hold at FF in both modes, each pass on
           the routed wires of the one before) to the final database
           with a sign-off run
route-12   route-11's final database through a trim pass at SS, a settle
           pass at FF and a last electrical pass (commits 5569fe7 to
           fdd663c) to a final database, with a sign-off run
route-13   route-12's final database through the slew pass (commit
           ecaecee) to a final database with a sign-off run (SIGNOFF
           PASS beside a clock report with a divided floor of 385 ps)
route-14   route-13's final database through the port pass (commits
           f28d513 and 68b4912), with the clock report at SS and FF
clean-1    make signoff on a clean checkout (commits ecaecee to ca6d30f),
           whose final database equals route-14's byte for byte: the
           views in hand, the sign-off run that wrote runs/signoff.csv
           (SIGNOFF PASS) and every own check, the clock report then
           with a divided floor of 385 ps
route-21   release 1.2's third layout: route-17's routed database (flow
           4ad9606), route-20's split pass and the ECO passes of
           bb7e4b7 to c92d15d to a final database, with a sign-off run
           (SIGNOFF FAIL) and the clock and crossing reports
========== ==============================================================

1. Clocks
=========

1.1 Clock pins
--------------

The block takes the clocks below from the chip. clk_div2 and clk_div4 are
made inside the block from clk_core, and the chip sees them only through
mac_strobe and the timing of the mac\_ ports.

========= ===== ======== ==============================================
Clock     Pin   Rate     Relation
========= ===== ======== ==============================================
clk_core  south 1.0 GHz  root, from the top PLL
clk_div2  none  500 MHz  made inside from clk_core, edges aligned
clk_div4  none  250 MHz  made inside from clk_core, edges aligned
ring_clk  west  200 MHz  asynchronous to clk_core
scan_clk  west  100 MHz  shift mode only
========= ===== ======== ==============================================

The clk_core pin is on M5 at the centre of the south edge (136.08 um).
Inside the block it passes a clock multiplexer and then feeds the
clk_core tree and the two root gates that make clk_div2 and clk_div4.
The divided clocks are clk_core pulses of 500 ps, every second and every
fourth, so their rising edges are clk_core rising edges delayed by the
root gate.

1.2 Insertion
-------------

The block's clock insertion target is given in the pcs_rx Interface
Specification, section 1.2. It matches the block's port registers to the
PMA wrappers and the MAC, which are clocked from the same clk_core root
at 350 ps at SS, and gives SS windows of 325 to 375 ps for clk_core and
395 to 445 ps for clk_div2 and clk_div4. The flow holds these windows.
Its tree step aims clk_core at 360 ps and the divided clocks at 415 ps
on the placement estimate. The ECO then pads each lane's clk_core gates
on the extracted wires against the offset at the lane's crossing pairs,
and pads a divided clock only below its floor. The FF corner has no
absolute target. The wrappers and the MAC are clocked through cells of
the same kit on the same root, so their latency is taken to scale with
the block's own between SS and FF, and the port registers and crossing
pairs are judged at FF as at SS. ring_clk and scan_clk have no insertion
target.

The arrivals below, in ps, were measured on clean-1's final database
with extracted wires by the clock report at SS and FF (runs/clean-1.rst,
section 4; route-14's reports are the same). That layout is release
1.0's, whose flow built the trees to windows of 325 to 350 ps and 385 to
420 ps. Its clk_core mean lies in the target's window, and its divided
means lie 5.8 and 9.0 ps below the floor of 395 ps. A layout built to
the target will replace these figures.

========= ====== ======= ======= ======= =======
Clock     Pins   Mean SS Skew SS Mean FF Skew FF
========= ====== ======= ======= ======= =======
clk_core  2,799  335.9   58.2    219.0   39.1
clk_div2  3,386  389.2   38.8    252.7   35.8
clk_div4  9,563  386.0   73.7    254.7   75.3
ring_clk  953    274.7   16.4    188.9   15.5
========= ====== ======= ======= ======= =======

Every skew within its domain and at the crossing pairs is within the
80 ps target at SS and FF (section 10). The timing models carry no
clock tree path on clk_core (section 9.1), so the chip must take the
block's insertion from this table.

1.3 Divided clocks around reset
-------------------------------

While rst_n is low, clk_div2 and clk_div4 rise on every clk_core edge.
They also rise on the first two clk_core edges after rst_n rises,
because the block's reset synchronizer holds the root gates open for
those edges. The edges after the release are listed below, counted from
the first clk_core rising edge after rst_n rises.

================ ================= =================
clk_core edge    clk_div2          clk_div4
================ ================= =================
while rst_n low  rises             rises
1 and 2          rises             rises
3                does not rise     does not rise
4                rises             rises
from 4 on        every second edge every fourth edge
================ ================= =================

The phase against the release is therefore the same after every reset,
the power-up reset included, and no cycle of either clock is shorter
than 2 ns after edge 2. The divided domains are still held in reset on
edges 1 and 2, so the mac\_ outputs stay 0 on them. Run divclk-1 checked
these edges on the RTL of clock_reset over 161 resets and on a flat
netlist of the block over 17 resets, both without delays.

2. Port timing
==============

2.1 Budgets
-----------

Port budgets count from the mean clock arrival at the block's port
registers, which the plan holds within 25 ps of it. In clean-1 the
clk_core port registers lie from -16.8 to +7.8 ps (inputs) and at
-15.3 ps (mac_strobe's register) of clk_core's mean at SS, within -12.3
and +5.9 ps at FF, and the clk_div4 and ring_clk port registers within
-10.1 and +14.2 ps. The budgets are listed below with what they leave
the chip. The chip-side figures are derived from the target, with the
wrappers and the MAC at 350 ps and the block's means at 350 ps for
clk_core and 420 ps for clk_div4. The target lets each of the block's
means lie up to 25 ps either side, which moves the chip-side figures by
as much.

=================== ========= ===================== ===========================
Ports               Clock     Budget at the block   Chip side
=================== ========= ===================== ===========================
pma_data, pma_valid clk_core  input 450 ps max,     data at the pins between
                              30 ps min             380 ps and 800 ps after the
                                                    launching root edge
mac\_ slots         clk_div4  output 1,800 ps max,  pins settled 2,620 ps after
                    launch    0 min                 the launching edge, which
                                                    leaves 1,730 ps to the MAC's
                                                    capture at 4,350 ps
mac_strobe          clk_core  output 450 ps max,    pins settled 900 ps after
                              0 min                 the edge, 450 ps to the
                                                    MAC's capture
ring_in, ring_out   ring_clk  input and output      see section 2.3
                              2,000 ps
=================== ========= ===================== ===========================

2.2 MAC strobe
--------------

mac_strobe is a clk_core output. It is high during the clk_core cycle
that ends each clk_div4 cycle. It is 0 from the second clk_core edge
after rst_n falls and is first seen high at the fourth clk_core edge
after rst_n rises (pcs_rx Interface Specification, sections 1.2 and
5.1). Its register sits behind a clock gate of the same depth as the PMA
input registers, so both kinds of clk_core port register see the same
clock depth.

The mac\_ slot outputs (mac_data, mac_control and mac_valid) are launched
on clk_div4 and change only at its rising edges. The MAC captures them
on clk_core, at the edge at which it sees mac_strobe high. That edge is
the next rising edge of clk_div4, so every slot word has a 4 ns path
from the block's launch to the MAC's capture.

At each root edge the MAC captures before the block launches, because
the MAC is clocked at 350 ps at SS and the slot registers at the later
clk_div4 insertion. Derived from the target's windows (section 1.2), the
block's clk_div4 mean lies at least 45 ps after the MAC's clock at SS
(395 against 350 ps), and a slot register, which lies within 25 ps of
that mean, at least 20 ps after it. New slot data changes no sooner than
its register's clock, so the MAC's hold margin on the slots is at least
20 ps at SS before its own wires and clock skew. The block's clk_core
mean may lie 25 ps before the MAC's clock, and the mac_strobe register
25 ps before that mean, so the hold of mac_strobe at the MAC rests on
the block's clock-to-pin delay and the MAC's input wire. The target
gives no FF figure.

Measured in run clean-1, whose divided means lie below the target's
window, the block's clk_div4 mean lay 36.0 ps after 350 ps at SS, and
50.1 ps after its own clk_core mean at SS and 35.7 ps after it at FF.
The timing models hold only the greatest clock-to-output (section 9.1),
so neither hold can be timed from them. Both rest on the output minimum
of 0 ps, which the block's sign-off checks.

2.3 Ring joins
--------------

The ring joins copies without a register of the chip between them.
ring_out is driven from a register and ring_in goes to a register, but
the budgets let each copy use 3,000 ps of the 5,000 ps period on its
side, so they do not close a join by themselves. Each join must be timed
at chip level with the ring_clk skew between neighbouring copies.

3. Resets
=========

Both resets are low active, assert asynchronously and are released
through synchronizers inside the block. The block bounds the path from
each reset pin to its synchronizers at 1,000 ps, so the release needs no
timing from the chip. Each reset acts as listed below, also when both
are low together, and their order of release is free.

=========== ============== ============================= ===========================
Reset       Minimum length While low                     After release
=========== ============== ============================= ===========================
rst_n       32 clk_core    clk_core and both divided     each domain leaves reset
            cycles         clocks run, the datapath, its within three cycles of its
                           counters and its              own clock, PMA words are
                           configuration copy reset      taken from the 12th
                           within 16 clk_core cycles,    clk_core cycle, and the
                           the mac\_ outputs and         configuration is loaded
                           mac_strobe are 0 from the     again
                           second clk_core edge, and
                           PMA words are ignored
ring_rst_n  8 ring_clk     ring node and configuration   the reset configuration is
            cycles         registers reset,              loaded into the datapath,
                           ring_out_frame is 0 and       and a frame is taken only
                           ring_in is ignored            if its first byte is seen
                                                         after the first ring_clk
                                                         edge after the release
=========== ============== ============================= ===========================

clk_core must run while rst_n is low, and ring_clk while ring_rst_n is
low, because the registers behind them reset synchronously. The minimum
lengths cover the synchronizers, the handshakes and at least four
clk_div4 cycles of reset with little to spare, and must not be
shortened. rst_n alone leaves the ring node and frames in flight on the
ring untouched. Counter reads return 0 at most 400 ns after rst_n rises.
The edges of the divided clocks around the release of rst_n are given in
section 1.3.

4. Register ring
================

The 64 copies form one ring on ring_clk, from ring_out on the east edge
of each copy to ring_in on the west edge of the next. Each copy forwards
a frame with a delay of 3 ring_clk cycles and decrements its hop count
by one. The copy that receives a hop count of 0 with the done bit clear
performs the command. The use of the hop count is listed below, counting
copies from 0 at the ring master's output.

=============================== ==========================================
Case                            Rule
=============================== ==========================================
Address copy k                  send hop count k (0 to 63)
Hop count on return             sent count - 64, modulo 256
Hop count 64 to 255             no copy performs the frame, and it returns
                                with the done bit clear
Done bit on return              set when a copy performed the frame
Read data                       returned in bytes 3 and 4 of the same frame
Delay round the ring            64 x 3 = 192 ring_clk cycles (960 ns),
                                plus the frame's five bytes
=============================== ==========================================

Frames must be separated by at least one ring_clk cycle with the frame
flag low, because a frame starts where the flag rises. A copy released
from ring_rst_n ignores a frame in progress and forwards nothing of it.
A write reaches the datapath within 400 ns of its fifth byte.

5. Power
========

5.1 Supply pins
---------------

The block draws its grid on M1 to M7 and leaves M8 and M9 empty. Its
only supply pins are the M7 straps listed below, and the chip's M8
straps must cross and contact them.

=============================== ==========================================
Item                            Value
=============================== ==========================================
M7 straps                       25 pairs of VSS and VDD, vertical
Width and spacing               0.544 um, 0.192 um within a pair
Position of pair k (0 to 24)    VSS centred at x = 2.0 + 10.8 k um, VDD
                                0.736 um east of it
Length                          the block's height, from y = 24.07 um
                                for pairs 0 to 2, above the keep-out
=============================== ==========================================

5.2 Feed points
---------------

The block's IR drop is analysed with its M7 pins fed only where the
chip's M8 straps cross them. These feed points are the [power] sources
of signoff/pcs_rx.toml, which ``make feed-points`` prints from the
power grid. The chip must therefore provide at least the M8 straps
listed below. They repeat the M7 pairs turned by 90 degrees.

=============================== ==========================================
Item                            Value
=============================== ==========================================
M8 straps                       13 pairs of VSS and VDD, horizontal,
                                across the whole width
Width and spacing               0.544 um, 0.192 um within a pair
Position of pair j (0 to 12)    VSS centred at y = 2.0 + 10.8 j um, VDD
                                0.736 um north of it
Feed points                     316 on VSS and 319 on VDD, at the centre
                                of each crossing with an M7 strap of the
                                same net
=============================== ==========================================

At this pitch every point of an M7 strap lies within 5.4 um of a feed,
except at the south ends of pairs 0 to 2. Those straps start above the
keep-out, so the three lowest M8 pairs do not reach them, except the VDD
strap of M8 pair 2 at y = 24.34 um.

5.3 IR drop
-----------

The limit is 3% static IR drop per rail. The drops of the chip's grid
and of the block's own grid add, so the limit is shared between them.
The block's share was measured from the feed points of section 5.2 to
the cells, with ideal supplies at the feed points, on clean-1's final
database by sign-off (runs/clean-1.rst, section 3). The chip's grid,
from its bumps down to the feed points, gets the rest, as listed below.

====== ===== ========================= ============================
Rail   Limit Block, feed points to     Chip, bumps to feed points
             cells (clean-1)
====== ===== ========================= ============================
VDD    3%    1.10% (7.68 mV)           1.90%
VSS    3%    1.02% (7.17 mV)           1.98%
====== ===== ========================= ============================

The chip's grid is therefore held to about 1.9% per rail. The worst
drop on both rails lies at lane 0's even macro. The block's drop rests
on 64.96 mW at TT for one copy (clean-1), with each of the 16 macros
taken at 0.8 mW because the macros are uncharacterized. The activity
comes from the bench's workload without cell delays, which leaves out
glitch power. Route-6's routed database, before fill and the ECO, gave
1.09% and 1.02% (run power-1).

6. Keep-out
===========

The chip's process and thermal monitor is placed in the 24 x 24 um square
at the block's south-west corner. The block has no cell, row, supply
strap or pin there, and its router had obstructions on M1 to M7 over the
square. The abstract leaves the square free on every layer since the
views of commit c842116 (run views-2). It obstructs M1 to M7 and the
implant layers (LVTN to SLVTP) only around the square, in 26 rectangles
on 13 layers, and has no obstruction on M8 or M9.

The monitor's wires can enter across the west and south sides of the
square, which lie on the block's outline, or come down from M8 and M9.
The block's nearest pins start at 30.7 um on the west edge and at about
32.4 um on the south edge. No feed point lies in the square, so the M8
straps that cross it feed nothing of the block there.

7. Pins and edges
=================

The pin order is flow/pin_order.cfg. North and south pins are on M5,
west and east pins on M4. The edges are listed below, with positions
from the south-west corner.

===== ===================================================================
Edge  Pins
===== ===================================================================
south lanes 0 to 7 west to east in the wrappers' order, each lane's
      pma_data and pma_valid inside its channel (x = 32.4 + 31.02 i to
      55.0 + 31.02 i um), clk_core at the centre (136.08 um) and rst_n
      2.45 um west of it
north slots 0 to 15 west to east in the MAC's slot order, 17.01 um each,
      with each slot's mac_data, mac_control and mac_valid together, and
      mac_strobe at the centre between slots 7 and 8
west  ring_clk and ring_rst_n (30.7 to 36.8 um), ring_in_frame and
      ring_in_data (36.8 to 68.6 um), scan_in (73.6 to 122.6 um),
      scan_clk, scan_en and test_mode (122.6 to 134.9 um)
east  ring_out_frame and ring_out_data (36.8 to 68.6 um), scan_out (73.6
      to 122.6 um)
===== ===================================================================

Copies placed side by side join where the east edge of one meets the
west edge of the next. ring_out and scan_out leave at the heights at
which ring_in and scan_in enter, in the same order, so the ring and the
scan chains of neighbouring copies join straight. ring_clk, ring_rst_n,
scan_clk, scan_en and test_mode are on the west edge alone and face no
pin of the neighbour, so the chip needs a channel between copies to
reach them.

8. Scan and test mode
=====================

The block has two modes, set by two static pins as listed below.

====== ========= ======= ================================================
Mode   test_mode scan_en Clocks
====== ========= ======= ================================================
func   0         0       clk_core, the divided clocks and ring_clk
shift  1         1       scan_clk on every root, synchronized resets
                         held inactive
====== ========= ======= ================================================

In shift mode test_mode puts scan_clk on the clk_core and ring_clk roots
through an AND-OR cell that is not glitch-free, and opens the divided
root gates and the lane clock gates, so every scan flop shifts on
scan_clk. Every flop without an asynchronous reset is a scan flop with
its SE pin on scan_en. The flops of the reset synchronizers have no scan
twin and stay off the chains. In the func mode the block does not time
test_mode and scan_en, and scan_out shows the last flop of each chain,
so it has no defined value.

The chains are listed below.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Chains                          16, from scan_in[c] to scan_out[c]
Ports                           scan_in[15:0] on the west edge,
                                scan_out[15:0] on the east edge at the
                                same heights, bit 0 lowest
Order                           stitched by location, chain c in the c-th
                                of 16 bands by height, west to east
Length (clean-1)                1,043 or 1,044 flops, 16,693 in all
Port budget in shift mode       input and output 4,000 ps on scan_clk
=============================== ==========================================

The scan shift check shifted through all 16 chains of clean-1's final
netlist in 1,244 cycles and passed. The divider's flops are on the
chains, so a shift changes the divider's state. Both resets must
therefore be applied after test_mode returns to 0 and before functional
traffic. Hold in the shift mode is met at every corner (clean-1).

9. Hand-off views
=================

9.1 Contents
------------

``make views`` writes the hand-off views into build/pcs_rx/views from the
final database with flow/views.tcl, and ``make check-views`` reads them
back. The GDS is build/pcs_rx/final.gds from ``make gds``, and the RTL is
the files that design.json lists. The views in hand were written from
clean-1's final database by ``make views`` in that run (runs/clean-1.rst,
section 4). They are listed below.

================== =================== =====================================
View               File                Content
================== =================== =====================================
Abstract           pcs_rx.lef          outline, 1,490 signal pins on M4 and
                                       M5, VDD and VSS on their 25 M7
                                       straps, obstructions on M1 to M7 and
                                       the implant layers around the
                                       keep-out square
Netlist            pcs_rx.v            107,366 instances of logic cells and
                                       macros, no supply pins, for
                                       simulation and timing
Physical netlist   pcs_rx_physical.v   698,965 instances, taps, endcaps and
                                       fill included, with VDD and VSS, for
                                       LVS and power
Timing models      pcs_rx_SS.lib,      functional mode, one per corner
                   pcs_rx_TT.lib,
                   pcs_rx_FF.lib
Parasitics         pcs_rx_SS.spef,     extracted from the final database
                   pcs_rx_TT.spef,
                   pcs_rx_FF.spef
Constraints        func.sdc, shift.sdc copies of constraints/
Pin order          pin_order.cfg       copy of flow/pin_order.cfg
================== =================== =====================================

Each timing model is written with only its own corner loaded, on the
SPEF of that corner, from func.sdc without its input drivers and port
budgets. A model holds no port budget, load or derate of the SDC, and
the slews at its inputs are zero. Its arcs count from the clock pins and
contain the block's own tree, so the chip must use it with propagated
clocks. Every mac\_ slot output has one rising arc from clk_core, with
the clock multiplexer, the clk_div4 root gate and the clk_div4 tree in
its latency. clk_core carries three clocks in the model, so the model
gives it no clock tree path. Each output arc is the greatest clock to
output of its port, so output hold cannot be timed from the models. The scan
ports have no arc in the functional models, and VDD and VSS appear as
inputs without arcs.

Route-4's SPEF names about 1,160 mac\_ and ring_out_data port nets after
the flop that drives them, so their inner nodes are not read, and the
absolute arcs of those outputs may be off. Synthesis names those flops
apart since commit 8a0e500, and route-6's SPEF was read in full (run
power-1).

The SPEF is sign-off's own extraction when a sign-off run is newer than
the final database, and is otherwise extracted with the platform's
rules. ASAP7 has one set of extraction rules, so the three files are the
same. The constraints source the sign-off kit's sdc.tcl for
at_mean_arrival. A chip flow that reads them needs that procedure, or
replaces the port budgets with its own once the ports are inside the
chip.

9.2 Checks
----------

``make check-views`` compares each view with the final database and
each timing model with flat timing of the block at the same corner. The
flat timing uses func.sdc's own generated clocks, without drivers,
budgets, derates or uncertainty, and gives each port zero delay against
its clock and a 5 fF load. The checks and their results on clean-1's
final database are listed below (views-2 ran them on route-4's).

==================== ================================== ===========================
Check                Compares                           Result (clean-1)
==================== ================================== ===========================
Layout               outline, every port and its        1,490 signal pins, 0 pin
                     direction, supply pins on M7       shapes differ, keep-out
                     alone, nothing above M7, every     obstructed on 0 of 13
                     pin's shapes against the layout,   layers, 0 layout shapes in
                     keep-out free in the abstract and  it, both netlists agree
                     of cells, straps and pins in the   with the database
                     layout, netlists by master
Parasitics           each SPEF names only nets of the   pass at SS, TT and FF
                     database
Timing models        every port but the clock, scan and every arc within 0.4 ps at
                     supply ports has arcs in every     SS, TT and FF (route-4:
                     model, and each port's worst arcs  20 output arcs over 5 ps)
                     agree with flat timing within 5 ps
Copies               the SDC files and the pin order    identical
                     against their sources
==================== ================================== ===========================

Signal wires in the keep-out square are not read by the layout check.

On route-4's database the outputs came out early in the models, by up
to 19.4 ps on ring_out_frame, whose port wire (55.7 fF) the model took
as a plain load without its resistance (run views-2). Every switching
output now has a buffer at its pin, and on clean-1's final database
every arc of the SS, TT and FF models lies within 0.4 ps of flat timing.

10. Crossing report
===================

doc/crossing_report.rst times every path among clk_core, clk_div2 and
clk_div4, which are synchronous and have no false or multicycle path
between them. It was generated by scripts/crossing_report.py from
scripts/crossing_report.tcl on clean-1's final database, with extracted
wires at SS and FF (make crossing-report). All 2,892 register data pins
that a register of another synchronous clock reaches have a setup and a
hold check, and none is unconstrained. The worst figures per direction
are listed below, in ps, with skew taken as capture less launch.

======== ======== ======== ======= ======== ======= ============
From     To       Setup SS Hold SS Setup FF Hold FF Skew SS, FF
======== ======== ======== ======= ======== ======= ============
clk_core clk_div2 488.4    53.8    714.3    10.5    75.9, 56.7
clk_core clk_div4 420.6    53.0    653.9    11.8    58.2, 58.6
clk_div4 clk_core 238.1    165.7   512.5    79.2    -73.9, -57.2
clk_div2 clk_div4 1465.9   39.0    1641.6   10.2    34.4, 45.3
clk_div4 clk_div2 445.1    105.3   1124.6   47.0    -23.1, -26.1
======== ======== ======== ======= ======== ======= ============

clk_div2 reaches no clk_core register. The report passes: every
direction is timed with no entry between the three clocks, and every
skew lies within 80 ps at SS and FF.

The only asynchronous crossings are between ring_clk and clk_div4,
inside the register ring, through a request and acknowledge handshake
over two-flop synchronizers. The only crossing that the chip sees is
the MAC's capture of the clk_div4 outputs on clk_core (section 2.2).

11. Open misses
===============

Release 1.0 is not signed off. Clean-1's sign-off run on its final
database said SIGNOFF PASS, and a run with the release bars on the same
database passed (runs/clean-1.rst, section 5), while the clock report
failed a divided clock only below 385 ps. The views in hand were
written from that database (runs/clean-1.rst, section 4). Release 1.2's
layout, which carries the mends of both release 1.0 misses, fails
sign-off. signoff/pending lists each miss with its figure; they are:

- Release 1.0, divided-clock insertion under the window (clean-1): the
  means of clk_div2 and clk_div4 are 389.2 and 386.0 ps at SS, under the
  window of 395 to 445 ps of the pcs_rx Interface Specification,
  section 1.2 (section 1.2 of this note).
- Release 1.0, LANE_STATUS of a disabled lane: its skew field (bits
  15:8) keeps the skew measured when the lane's port last aligned, where
  the pcs_rx Interface Specification, section 4.4, has the whole
  register read 0. Main's RTL clears the field while
  the lane is not active (commit 2f5c68b); release 1.0's netlist does
  not, so software on release 1.0 must ignore the skew field of a
  disabled lane.
- Release 1.2's layout (route-21's final database): SIGNOFF FAIL with
  25 checks passed. Signal slew over 320 ps on 312 pins at SS, worst
  wire1972/A at 1.042 ns, from the slew pass's route of the whole
  database, which took net1973 from 104 to 369 um; clock slew 98.6 ps at
  TT on 58 of 16,701 pins, against 60 ps; hold -9.2 ps at FF on 5
  endpoints. Its clock report passes at FF and fails at SS on one
  crossing pair, g_lane[2].u_lane.word_valid against
  u_lane_enable_control.reset_q[2] at -81.7 ps against 80 ps, which the
  port pass made; its insertion means, 354.0, 412.2 and 409.0 ps at SS,
  lie in the windows. No views are delivered from it.

Lane 5's clk_core input port registers, up to +27.2 ps from the mean at
SS in route-13, lie within +7.8 ps since the port pass (route-14).

Of release 1.0's layout a chip team should also know: the worst hold
at FF, +7.9 ps in both modes, is a scan path inside lane 5 whose
capture leaf the port pass routed again after its hold repair; ``make signoff`` takes longer
than a working day's session at 10 threads (about 8.75 hours through
the GDS in clean-1); and the ECO's routes restart on pins without
access point (DRT-1231), five times in clean-1, each time ended by the
retry.

The timing models' arcs agree with flat timing within 0.4 ps (section 9). The macro has only a typical
view, so every timing figure through it and the 0.8 mW per macro are
estimates. A lane skew beyond 180 ns, or a lane that holds more than 120
blocks, drops its port. A MARKER_PERIOD below 256 is stored as 256.
