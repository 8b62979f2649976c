=======================================
bench-2: bench and mutants on the whole RTL
=======================================

1. Result
=========

On commit 4363f5d every run of the bench passes under sign-off, and the
mutant check passes its bar. The bench took 58 s of sign-off time, most
of it the Verilator build, and the mutant check 199 s.

::

    PASS  bench        13 of 13 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 199 s
    figures: bench_throughput_gbps=206.25 bench_latency_cycles=34

2. Survivors
============

Five mutants survive. Each one needs a better test, which has not been
written yet.

======================================================= ===================================
Mutant                                                  Why the bench misses it
======================================================= ===================================
block_lock invalid_count bit 2 stuck at 0               no run puts 4 to 7 bad headers in
                                                        one window and then checks the drop
core_div2_handoff held_valid reset value inverted       a block held across rst_n is not
                                                        looked for right after reset
lane_crossbar history select bit 91 stuck at 1          that slot's history source is used
                                                        by no port mix of the runs
lane 2 odd macro write enable stuck at 1                idle writes go to entries that are
                                                        written again before they are read
marker_lock compare_valid stuck at 1 in marker_good     not analysed yet
======================================================= ===================================
