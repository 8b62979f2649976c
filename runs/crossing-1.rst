=======================================
crossing-1: crossing report on route-4
=======================================

1. What ran
===========

The crossing report was run on route-4's final database
(build/pcs_rx/final.odb, SHA-256 ab455deba72b4d92) with the targets of
scripts/crossing.mk, on a build folder of its own, with two threads in
each of two sessions pinned to four processors. The fragment was given
to make beside the Makefile::

    make -f Makefile -f scripts/crossing.mk -k -j2 THREADS=2 \
        FLOW_RESULTS=<build folder> CROSSING_ODB=build/pcs_rx/final.odb \
        crossing-report crossing-report-test

crossing-report runs scripts/crossing_report.tcl once per corner, each
in its own OpenROAD session that reads func.sdc, extracts the wires
with the kit's rcx_patterns.rules and times on the SPEF it writes. It
then writes doc/crossing_report.rst with scripts/crossing_report.py and
exits nonzero on a fail. crossing-report-test reruns the Tcl script on
the same SPEFs with tests/cases/crossing_cut.sdc read after func.sdc,
and passes only when the report fails and names both of its entries.

The sessions took these times (s):

==================== ===== =====
Target               SS    FF
==================== ===== =====
crossing-report      388   422
crossing-report-test 225   245
==================== ===== =====

The test reads the SPEFs of the report and extracts nothing, which
accounts for its shorter sessions.

2. Route-4
==========

The timer holds no exception, clock group or path delay between
clk_core, clk_div2 and clk_div4. Its entries are the ring_clk and
clk_div4 handshake bounds, the port bounds for rst_n, ring_rst_n,
scan_in and scan_out, and the case analysis of test_mode and scan_en.
Every one of the 2,892 register data pins that a register of another
synchronous clock reaches through the netlist, constants included, has
a setup and a hold check from that clock at both corners, and no
register of the three clocks has an unconstrained endpoint.

Worst slack (ps) and timed endpoints per direction are listed below.

======== ======== ======== ======= ========= ======== ======= ============
From     To       Setup SS Hold SS Endpoints Setup FF Hold FF Skew SS, FF
======== ======== ======== ======= ========= ======== ======= ============
clk_core clk_div2 412.5    36.3    569       575.2    3.1     124.0, 102.8
clk_div2 clk_core no path  no path 0         no path  no path none
clk_core clk_div4 348.3    52.3    138       603.2    4.1     79.7, 65.1
clk_div4 clk_core 160.6    132.5   344       547.4    39.1    -70.2, -50.5
clk_div2 clk_div4 1423.9   27.0    1360      1582.2   2.6     -58.4, -40.4
clk_div4 clk_div2 586.3    90.7    528       1234.1   5.7     74.1, 69.2
======== ======== ======== ======= ========= ======== ======= ============

clk_div2 reaches no clk_core register in the netlist, so that direction
has no path. The skew column gives the worst pair at each corner,
capture minus launch. The report fails on skew alone, as the clock
report had found (README, Targets and results)::

    FAIL: skew clk_core to clk_div2 reaches +124.0 ps at SS, over 80 ps;
    skew clk_core to clk_div2 reaches +102.8 ps at FF, over 80 ps

This is a correct fail. The pairs of that direction spread from 20.1
to 124.0 ps at SS, from the wide clock leaves of the open skew item
(README, Closed and open).

3. Bad input
============

tests/cases/crossing_cut.sdc adds a false path from clk_core to
clk_div2 and an asynchronous clock group between clk_div2 and
clk_div4. The report names both entries and the endpoints they leave
without a check, and fails.

The directions of the bad-input run at SS are listed below. Untimed
counts the reachable register data pins without a check, the same for
setup and for hold. FF gave the same counts.

======== ======== ========== ========= ======= ==========
From     To       Setup (ps) Endpoints Untimed Worst skew
======== ======== ========== ========= ======= ==========
clk_core clk_div2 no path    0         554     none
clk_div2 clk_core no path    0         0       none
clk_core clk_div4 348.3      138       0       +79.7
clk_div4 clk_core 160.6      344       0       -70.2
clk_div2 clk_div4 no path    0         1344    none
clk_div4 clk_div2 no path    0         520     none
======== ======== ========== ========= ======= ==========

The reasons at SS were these, and the same at FF::

    at SS the timer holds an exception between the synchronous clocks:
      set_clock_groups -name group1 -asynchronous -group [get_clocks {clk_div2}] -group [get_clocks {clk_div4}]
    at SS the timer holds an exception between the synchronous clocks:
      set_false_path -from [get_clocks {clk_core}] -to [get_clocks {clk_div2}]
    554 of 554 clk_core to clk_div2 endpoints have no setup check at SS (first g_lane[0].u_lane.div2_block[0]/D)
    1344 of 1344 clk_div2 to clk_div4 endpoints have no setup check at SS (first bip_error_count[0]/D)
    520 of 520 clk_div4 to clk_div2 endpoints have no setup check at SS (first g_lane[0].u_lane.bip.accumulated[0]/D)

Each untimed line is also given for hold. The clock group cuts both
directions between clk_div2 and clk_div4. The make target checked the
exit status and the named entries and passed.

4. Notes
========

The SPEF that the sessions extract leaves 272 drivers without
parasitics, which are dummy clock loads, slew load buffers, wire
buffers and the last buffer of a clk_core delay chain, whose net has no
load. A further 1,160 drivers have part of their parasitics, each on a
port net of mac_data, mac_control or ring_out_data. No crossing path
passes any of these nets on its data or launch clock pins (column
Partial of the report). The capture clock pins were not checked for
them.

Scan inputs are not counted among the reachable pins, as in the flow's
constraint check, although the timer times some of them in this mode.
Output ports and clock gate enables are timed but have no register
pair, so they carry no skew.

An entry is judged by its -from and -to sides, where a pin or cell
stands for the clock of its register and a port or net for no clock; a
-through list does not narrow it. Case analysis and disabled arcs are
judged only by the untimed count.

doc/crossing_report.rst was written once more from the same results,
by the target's command, after a change to how the script writes empty
table cells. No figure changed.
