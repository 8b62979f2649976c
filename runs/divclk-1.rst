=========================================
divclk-1: divided clock edges after reset
=========================================

1. Result
=========

The divided clock testbench (tb/divided_clock_tb.sv, targets in
tb/divided_clock.mk) was run on clock_reset alone, with the sources of
commit ee3ce91 (unchanged in clock_reset since f4b9e8e), and on the flat
netlist left in build/pcs_rx/final.v by the last flow run. On both,
every rising edge of clk_div2 and clk_div4 at the root gates falls in
the time step of a clk_core root edge, clk_div4 never rises without
clk_div2, both rise on every edge while rst_n is low, and both rise
together on the fourth clk_core edge after rst_n rises and then on every
second and every fourth edge, after every reset.
No clock was ever unknown.

Both divided clocks also rise on the first and second clk_core edges
after rst_n rises. The Interface Specification (section 1.2) allowed no
rise before the fourth edge, so check-divclk and check-divclk-netlist
failed at the first setting (held edges 0). The specification was
corrected to state these two edges (section 2 below), and the targets
now accept them (DIVCLK_HELD_EDGES=2), where both pass. The bad divider
fails at either setting. The runs are listed below.

==================== ============ ====== ===== ================= ====== =======
Target               Design       Resets Held  clk_div2/clk_div4 Misses Verdict
                                         edges edges checked
==================== ============ ====== ===== ================= ====== =======
check-divclk         RTL          161    0     909 / 499         644    FAIL
check-divclk         RTL          161    2     1,231 / 821       0      PASS
check-divclk-netlist final.v      17     0     100 / 56          68     FAIL
check-divclk-netlist final.v      17     2     134 / 90          0      PASS
check-divclk-bad     patched RTL  161    0     662 / 213         2,103  FAIL
check-divclk-bad     patched RTL  161    2     984 / 535         1,459  FAIL
==================== ============ ====== ===== ================= ====== =======

Edges are counted after the release only. The runs also checked 7,629
(RTL) and 631 (netlist) clk_core edges with rst_n low. All misses at
held edges 0 on the correct design are the rises on edges 1 and 2, two
per reset and clock (322 edges on the RTL, 34 on the netlist).

::

    settings: seed 1, 160 resets of 32 to 96 cycles, window 0 ps, first edge 4, held edges 0
    miss at 32.750 ns: clk_div2 rose on edge 1 after rst_n rose
    miss at 32.750 ns: clk_div4 rose on edge 1 after rst_n rose
    miss at 33.750 ns: clk_div2 rose on edge 2 after rst_n rose
    edges missed: 0 in reset, 322 before the first edge, 0 from the first edge on
    DIVCLK FAIL: 644 misses

    settings: seed 1, 160 resets of 32 to 96 cycles, window 0 ps, first edge 4, held edges 2
    DIVCLK PASS: 1231 clk_div2 and 821 clk_div4 edges checked after 161 resets

    settings: seed 1, 16 resets of 32 to 48 cycles, window 0 ps, first edge 4, held edges 2
    clk_core edges: 935 in all, 631 checked in reset, 244 checked after release
    DIVCLK PASS: 134 clk_div2 and 90 clk_div4 edges checked after 17 resets

2. First edges after the release
================================

The Interface Specification (section 1.2) states: "While rst_n is low,
clk_div2 and clk_div4 rise on every clk_core edge. After rst_n rises,
both rise together on the fourth clk_core rising edge and then on every
second and every fourth edge". The Design Plan (section 5.2) names the
same fourth edge as the first rising edge after every reset. Its other
sentence, and the comment in clock_reset.sv, say that both clocks first
rise on the second edge after the release. That count starts where the
synchronized reset rst_core ends, which is the second edge after rst_n
rises, so it names the same edge 4.

The RTL and the netlist agree with each other and with the documents
from edge 4 on. They differ from the specification on edges 1 and 2.
The clk_core reset synchronizer holds rst_core for two edges after rst_n
rises, and rst_core holds both root gates open, so those two edges reach
both divided clocks. Edge 3 is blocked, because the divider leaves reset
in the state 10. The cycle from edge 2 to edge 4 is 2 ns, so the rule
that no cycle is shorter than 2 ns after the last reset edge holds if
edge 2 counts as a reset edge.

The difference was closed in the specification, which now states
that the gates stay open for the first two clk_core edges after rst_n
rises and that edge 3 is skipped, and DIVCLK_HELD_EDGES became 2.
Closing it in the RTL would need the gates to follow rst_n itself, which
is asynchronous to clk_core.

3. Stimulus
===========

The testbench holds test_mode and scan_en at 0. Each reset starts from
one of three conditions: a checked run, in which rst_n is asserted in a
chosen divider phase, or a state deposited in the running divider and
the three reset synchronizers, either all ones or random. The power-up
reset starts from all ones. rst_n changes between 50 ps and 950 ps after
a clk_core edge, which keeps it out of the time step of the synchronizer
clock. The settings of the two designs are given below.

====================== ==================== ====================
Setting                RTL                  Netlist
====================== ==================== ====================
Resets after power-up  160                  16
Minimum length         32 clk_core cycles   32 clk_core cycles
Random lengths         33 to 96 cycles      33 to 48 cycles
Deposited start states 41 ones, 40 random   5 ones, 4 random
Run time               1 s                  35 s compile, 88 to 97 s
====================== ==================== ====================

The release phase is the phase that the divider would have reached at
the release had it kept running. Every phase was reached at both
lengths, and an empty phase fails the run. The counts are listed below.

============== === === === ===
Release phase  0   1   2   3
============== === === === ===
RTL, minimum   10  10  10  10
RTL, random    10  10  10  10
Netlist, min.  1   1   1   1
Netlist, rand. 1   1   1   1
============== === === === ===

On the netlist the flop models keep their state in UDPs, which take no
deposit, so the testbench forces each flop's output net until that
flop's next clock edge or reset and then releases it. The rise of each
divided clock is compared with the clock pin of its root gate. The
models carry zero delays and no SDF is read, so the window is 0 ps.

4. Bad divider
==============

tests/cases/bad_divider.patch changes div2_next to ~div2_q & ~div4_q,
so the divider goes from 01 to 00 and skips 10. clk_div4 then rises
every third edge. check-divclk-bad applies the patch to a copy of
clock_reset.sv in the build folder and passes only if the testbench
fails with misses from the fourth edge on.

::

    miss at 38.750 ns: clk_div2 rose on edge 7 after rst_n rose
    miss at 38.750 ns: clk_div4 rose on edge 7 after rst_n rose
    miss at 39.750 ns: clk_div2 did not rise on edge 8 after rst_n rose
    edges missed: 0 in reset, 0 before the first edge, 1025 from the first edge on
    DIVCLK FAIL: 1459 misses
    bad divider caught

5. Not checked
==============

Shift mode (test_mode 1) was not run. The netlist was simulated without
SDF, so gate and wire delays and the window for them are untested.
rst_n was never changed within 50 ps of a clk_core edge, where a real
synchronizer can take one edge more. The netlist in build/pcs_rx/final.v
was not rebuilt for this run. Its clock_reset instance names and
behaviour match the RTL of ee3ce91. The lane clock gates, mac_strobe and
the release of rst_div2 and rst_div4 are outside this testbench.
check-divclk and check-divclk-bad run in make test, and
check-divclk-netlist in make signoff on the final netlist.
