===============================================
hold-1: hold buffers by stage and path class
===============================================

1. What was run
===============

Release 1.0's final database holds 12,115 hold buffers, 11.1% of its
108,699 placed cells. scripts/hold_classes.tcl was run with OpenROAD
(3 threads) on clean-1's databases, whose final database is route-14's
byte for byte. It reads 16 databases in flow order (scan, cts, the four
hold databases, route, the eight ECO pass databases and final), and
gives each hold buffer the stage of the first database that holds it.
It then times the final database on the SPEF that clean-1's clock
report extracted from it at FF (clock_report_ff.spef), once with
func.sdc and once with shift.sdc:

::

    env FLOW_CORNER=FF FLOW_MODE=func HOLD_STAGES="<16 databases>" \
        HOLD_SPEF=.../clock_report_ff.spef openroad -threads 3 scripts/hold_classes.tcl

Each run took about 5 minutes (301 s in func mode, 272 s in shift mode)
and 5.4 GB at most.

Every hold buffer of the flow is named hold followed by a number, the
resizer's name, in the tree stage, the hold stages and every ECO pass,
and every one is a BUFx2_ASAP7_75t_R. Each buffer is followed forward
through its chain of hold buffers to the pins it feeds, and through any
gate among them to the endpoints beyond. One search gives the worst
hold path to every endpoint, and the buffer takes the tightest of
those paths that passes through it. A path is a scan path when it ends
on an SI pin, an input or output path when it starts or ends at a port,
and a macro path when it starts or ends on a macro pin. In func mode the
pair is the launch and capture clock. In shift mode every register is
on scan_clk, so the pair is the tree of each register, found by walking
its clock net up to the clock multiplexer or root gate. Buffers of the
shift stages (hold_shift_ss, hold_shift_ff, eco_shift) are counted from
the shift run and all others from the func run.

The clock offset of a pair is the capture register's clock arrival
minus the launch register's, each midway between early and late as in
the clock report. The bare slack is the FF hold slack less the cell
delay of the hold buffers on the path.

2. Buffers by stage
===================

The stages' own lines in the func run:

::

    stage cts                2077 hold buffers,   2077 new
    stage hold_func_ff       6864 hold buffers,   4787 new
    stage hold_shift_ss      7967 hold buffers,   1103 new
    stage hold_shift_ff      8817 hold buffers,    850 new
    stage eco_ss             8847 hold buffers,     30 new
    stage eco_ff            11529 hold buffers,   2682 new
    stage eco_shift         11915 hold buffers,    386 new
    stage eco_trim          11950 hold buffers,     35 new
    stage eco_settle        12106 hold buffers,    156 new
    stage final             12115 hold buffers,      9 new

Every database holds every hold buffer of the one before it, so no
stage removed one. The table gives the buffers that each stage added.

=============== ===================================== ==============
Database        Stage                                 Hold buffers
=============== ===================================== ==============
cts             tree, repair at SS, func              2,077
hold_func_ff    hold at FF, func                      4,787
hold_shift_ss   hold at SS, shift                     1,103
hold_shift_ff   hold at FF, shift                     850
hold            hold at SS, func                      0
route           detailed route                        0
eco_split       ECO split pass                        0
eco_ss          ECO slow pass at SS                   30
eco_ff          ECO hold pass at FF, func             2,682
eco_shift       ECO hold pass at FF, shift            386
eco_trim        ECO trim pass at SS                   35
eco_settle      ECO settle pass at FF                 156
eco_electrical  ECO electrical pass                   0
eco_slew        ECO slew pass                         0
final           ECO port pass at FF                   9
Total                                                 12,115
=============== ===================================== ==============

That is 8,817 before detailed routing and 3,298 after it. The FF pass's
2,682 are its own count of added cells, every one of them named as a
hold buffer, while the resizer's line in that pass counts 2,047.

3. Buffers by path class
========================

The table gives the buffers of each class by the stage that added
them. Shift SS and FF are taken together, as are the slow, trim,
settle and port passes (ECO other).

========== ====================== ===== ======= ===== ====== ====== ===== ======
Mode       Class                  Tree  Func FF Shift ECO FF ECO    ECO   Total
                                                             shift  other
========== ====================== ===== ======= ===== ====== ====== ===== ======
func       clk_core to clk_div2   1,134 1,169   -     394    -      6     2,703
func       clk_core to clk_div4   135   323     -     53     -      5     516
func       clk_div2 to clk_div4   142   2,183   -     327    -      123   2,775
func       within one clock       0     172     -     230    -      11    413
func       clk_div4 to macro      0     46      -     362    -      0     408
func       input, clk_core        460   69      -     0      -      0     529
func       input, ring_clk        26    14      -     6      -      0     46
func       scan, within a clock   177   807     -     1,310  -      85    2,379
func       scan, clk_core to div2 3     4       -     0      -      0     7
shift      ring_clk to clk_div4   -     -       648   -      176    -     824
shift      input to clk_core tree -     -       1,142 -      20     -     1,162
shift      input to clk_div4 tree -     -       47    -      0      -     47
shift      output, ring_clk tree  -     -       92    -      70     -     162
shift      other register pairs   -     -       2     -      69     -     71
shift      scan                   -     -       22    -      51     -     73
Total                             2,077 4,787   1,953 2,682  386    230   12,115
========== ====================== ===== ======= ===== ====== ====== ===== ======

In func mode, "scan, within a clock" counts SI paths whose two
registers share a clock (1,779 of them on clk_div4), and "within one
clock" counts functional paths such as clk_div4 to clk_div4 (395). In
shift mode the classes name the trees of the two registers.

The crossings from clk_core to the divided clocks take 3,219 buffers,
27% of the total, and the pairing from clk_div2 to clk_div4 takes
2,775. The macros' write inputs take 408, 362 of them from the ECO's FF
pass (the pairing registers' payload to wdata_in). The PMA inputs take 529
in func mode and 1,113 more in the shift passes.

Two groups mend paths that the mode in which they were added does not
use. The kit's Liberty gives the scan flop (SDFHx1) a hold check on SI
with no condition beside the two conditioned on SE, and likewise on D
beside the two conditioned on !SE, so the timer holds both pins in both
modes. 2,386 buffers of the func stages end on SI pins, which scan_en
deselects in func mode, and 1,998 buffers of the shift stages end on D
pins of scan flops, which it deselects in shift mode (pma_data to the
lanes' word registers, 1,087, and the ring handshake's held registers
to their clk_div4 copies, 824). Whether sign-off's timing keeps the same
checks in each mode was not examined here.

4. What the offsets cost
========================

The table gives the func stages' buffers on the crossings from clk_core
to the divided clocks by the clock offset of the pair at FF, from the
func run on the final database. Slack is the FF hold slack with the
buffers, bare is without their cell delay (means, ps). The last column
shares each buffer out by the fraction of the delay that its path
lacks which the offset accounts for.

========== =========== ========= ======= ======= ======= ==========
Capture    Offset (ps) Endpoints Buffers Slack   Bare    Offset's
========== =========== ========= ======= ======= ======= ==========
clk_div2   0 to 20     22        87      +21.1   -26.9   61
clk_div2   20 to 40    361       1,682   +18.0   -40.0   1,326
clk_div2   40 to 60    159       934     +18.7   -52.3   785
clk_div4   0 to 20     60        174     +27.1   -13.2   167
clk_div4   20 to 40    44        165     +22.2   -30.4   160
clk_div4   40 to 60    26        177     +31.8   -59.6   157
Total                  672       3,219                   2,656
========== =========== ========= ======= ======= ======= ==========

The capture clock arrives after the launch clock at every one of these
672 pairs, by 17.2 to 56.7 ps (mean 34.4) for clk_div2 and 8.2 to
58.6 ps (mean 26.3) for clk_div4. The buffers per endpoint grow with the
offset, from 4.0 to 5.9 for clk_div2 and from 2.9 to 6.8 for clk_div4,
and their cell delay is 62 ps on the mean path. Without the offset,
these paths would still lack 7.3 ps on average, about one buffer each,
so the offsets account for about 2,660 of the 3,219 buffers, 22% of all
hold buffers in the block. The shift passes add 36 buffers on the same pairs, 29 of
them from the offset.

The same measure on the other pairs, each from the run of its mode:

===================== ========= ======= ======== ============ ==========
Pair                  Endpoints Buffers Offset   Unneeded at  Offset's
                                        (ps)     FF, bare
===================== ========= ======= ======== ============ ==========
clk_div2 to clk_div4  1,214     2,775   -22 to   310          702
                                        +45
clk_div4 to macro     381       408     -25 to   286          0
                                        -13
scan within clk_div4  1,097     1,779   -57 to   703          724
                                        +56
ring_clk to clk_div4  35        824     +275 to  0            824
trees, shift                            +303
===================== ========= ======= ======== ============ ==========

The pairing from clk_div2 to clk_div4 is not an offset problem: 1,479 of
its buffers sit on pairs whose capture clock is the earlier one, and
their bare slack is -3.4 ps on average. The macros' clocks also arrive
before their launch registers', so their 50 ps input hold alone calls
for the 408 buffers. In shift mode the ring_clk tree is reached about
290 ps before the clk_div4 tree at FF, so the ring handshake's 35 held
registers need 824 buffers (23.5 each, 259 ps of bare slack to make
up), every one of them due to the offset.

The unneeded column counts buffers on paths that would meet hold at FF
on the final wires without any hold buffer. Most of them were added at
SS or on the placement estimate. They were not checked at SS and may be
needed there.

5. Bad input
============

The script stops on a stage list out of order and on a database with
no hold buffers. With hold_shift_ss listed after hold_shift_ff, and with
dplace.odb and scan.odb alone, it stopped as intended::

    [ERROR FLW-0090] hold_shift_ss lacks 850 hold buffers of hold_shift_ff, so the stages are out of order
    [ERROR FLW-0091] scan has no hold buffers to classify

6. Not checked
==============

Only FF was run, on the final database's wires. The classes and
offsets at SS, and on the wires of the stage that added each buffer,
were not measured, and the offsets at insertion time differed from
these (the tree stage worked at SS on the placement estimate, and the
ECO pads and leaf splits moved the arrivals after it). The bare slack
takes off the buffers' cell delay only and keeps their load and wires,
and no buffer was removed to check it. The offset's share assumes that
the needed delay falls one for one with the offset. In the func run 641
buffers (12 in the shift run) are on no endpoint's worst path, and take
the class of the tightest endpoint they feed. Paths through a gate are
judged by the worst path of each endpoint beyond it, so a buffer before
a gate that feeds several clocks takes one class only.
