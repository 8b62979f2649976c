=======================================
bench-1: first bench run on the whole RTL
=======================================

1. Result
=========

The first build of the top-level bench against the whole RTL (commit
945d4bb) failed every run that needs alignment. Eight-lane ports never
aligned, and single-lane ports delivered blocks that were not in the
transmitted stream. The bench printed, for example::

    CHECK FAILED at 263961.000 ns: after ring_rst_n: LANE_STATUS 0 skew 0 blocks, expected 47 within 2
    BENCH FAIL: 27 failed checks, first: alignment: port0(8 lanes) not delivering after 167772 ns
    CHECK FAILED at 3297.000 ns: port0(1 lanes): first delivered block (slot 0, edge 3294) ctl 00 data a435628e4d366c0c is not in the expected list

2. Cause
========

clk_div2 and clk_div4 are outputs of divider flops on clk_core. At a
shared edge, Verilator clocks the divided domains after the clk_core
flops have taken their new values. lane_pairing sampled div4_phase, a
clk_core register that changed on every clk_div2 rising edge, so it read
the value of the next cycle and judged every block's clk_div2 half the
wrong way. Blocks were then captured twice or not at all. The unit
benches had driven the three clocks from one process and could not show
it. A gate-level simulation has the same ordering, so the fix had to be
in the design.

3. Fix
======

div4_phase now changes only on clk_core edges where clk_div2 falls, so
its value is stable across every edge at which a divided domain samples
it (commit 1e5cad5). In silicon the path is an ordinary 1 ns path.

4. Before and after
===================

The runs of the bench before and after the fix are compared below.

============ ============ =================================================
Run          Before       After (commit 1e5cad5)
============ ============ =================================================
workload     fail         pass, 206.25 Gb/s, latency 34 cycles
mixes        fail         pass, 137,609 blocks checked
errors       fail         pass, 135,423 blocks checked
vectors      fail         pass, every listed block of mix_1241 matched
resets       fail         pass
reset_cycles fail         pass
lock         fail         fail: PORT_STATUS read after a marker lock loss
ring         fail         fail: scoreboard position after a ring reset
============ ============ =================================================

The two runs that still fail are listed as open in the README.
