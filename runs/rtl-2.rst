====================================================
rtl-2: final netlist against the RTL, register twins
====================================================

1. Cause
========

The sign-off RTL comparison on route-6's netlist at the floorplan found
554 of 16,996 register next states differing and 89 RTL registers
without a partner. Every one of them came from a value that the RTL
held in two registers on the same clock. Synthesis merged each pair
into one flop, which keeps only one of the two names, and the
comparison then had nothing to pair the other with. The twins are
listed below.

=============================================== ================================= =========
RTL registers without a partner                 Twin that kept the flop           Registers
=============================================== ================================= =========
marker_lock_fsm.payload[31:24], every lane      bip.marker_bip                    64
starts[1], lanes_now[9]                         lane_port[1][0]                   2
port_status[7:4], port_status[0]                cause_q[0], lane_aligned[0]       5
u_status_transfer.hold_q[128], snapshot[128]    hold_q[5], snapshot_q[5]          2
port_rounds_q[0]                                lane_rounds_q[0]                  2
=============================================== ================================= =========

The remaining unpaired names (first_pending_q, cause_q[1],
port_rounds_q[7]) had flops of their own name whose next states read
the unpaired registers, and the 554 differing next states were those
registers' readers.

2. Fix
======

Each value is now held once in the RTL (commits 637efa0 and e348b71,
review rows C6 and C7). The BIP check reads the marker's BIP field from
the marker lock's payload register. The deskew control takes the port
starts and lane 1's port from the lane layout register, forms the port
status from the state, cause and a size register, and reads lane 0's
round count for port 0. The deskew control change was proved
equivalent to its previous version with ABC's dprove on a miter of the
two modules (unbounded, reset a free input), and the same proof failed
on a copy with one status bit changed. Synthesis then gives 16,693 scan
flops, 39 fewer, and 15,475.5 um2.

3. Result
=========

`signoff run signoff/pcs_rx.toml --only rtl,gatesim` was run on the
synthesized netlist and the floorplan database of route-8 (synthesis of
e348b71), in a folder of its own.

::

    FAIL  rtl          6 of 7 items passed, 430 s
            fail pending/*: nothing fails under the pending row pcs_rx:rtl: remove the row
            note: compared only with scan_en = 0, test_mode = 0
    PASS  gatesim      24 of 24 items passed, 718 s

The check's list of differing points is empty (route-6: 722 lines).
The figures before and after are listed below.

================================== ============ ============
Figure                             route-6      route-8
================================== ============ ============
Next states differing              554          0
RTL registers without a partner    89           0
Gate simulation items passing      24 of 24     24 of 24
================================== ============ ============

The bench, mutants and coverage passed on both RTL changes (17 of 17,
2 of 2 and 3 of 3). The pending row for the rtl check is removed.

4. Not checked
==============

The comparison ran on the netlist at the floorplan, not on a final
netlist, which the full sign-off run of a routed database checks. The
two mutants that survived before (survivor 19 and 109, run bench-3)
still survive.
