=======================================
route-3: detailed routing to its end, and the first ECO
=======================================

1. Result
=========

The RTL of commit 38bcccc was taken from the global route database of
run route-2 through detailed routing with the flow of commit 7db4346 on
10 threads, and through the ECO stage on 6 threads. Synthesis to global
route were not run again: their inputs at 7db4346 equal route-2's
(flow 1dfc75e, 6 threads) but for two procedures that only the route
and ECO stages call, so their content stamps were rewritten and their
results kept.

Detailed routing ended after its 20 passes in 5,926 s with 244
violations, and saved the routed database. The ECO stage ran its SS
pass (3,883 s) and stopped in its FF pass with DRT-1231. No final
database or GDS was made from this run, and sign-off did not run on
it. Its findings went into run route-4.

.. image:: route-3/route.png

The picture shows the routed database before the ECO, supplies hidden.

2. Detailed routing
===================

Violations after each pass, from build/pcs_rx/logs/drt.log:

    44,365  13,377  13,871  1,647  563  435  353  350  338  331
       319     319     316    315  315  313  313  345  320  318  244

The router writes its report every four passes (commit 7db4346). From
pass 8 on, the lasting violations were all at the pins: the report of
the last pass, counted by scripts/router_report.py, is in
route-3/drt_violations.txt. All 244 lie within 1 um of the north or
south edge, and each names a supply net beside a signal pin: the pins
had been placed on M5 tracks at the supply straps, or beside the via
stacks that feed them. The pass-4 report also had four M4 shorts on the
west edge. Peak memory was 19.9 GB.

3. ECO
======

The SS pass read the extracted wires of the routed database
(route_ss.spef). Before repair, setup at SS was -92.6 ps on four
clk_core endpoints (lanes 0 and 1, gearbox.epoch, gearbox.coarse_valid,
handoff.held_first), all on the rst_core fan-out from
u_core_reset_sync.stage2_q: about 950 ps of buffered wire, launched at
361 ps and captured at 294 ps. Hold at SS was -20.7 ps (clk_core, 75
endpoints), -205.4 ps (clk_div4, 24 endpoints, scan inputs of crossbar
registers in a mode where scan_en is free) and -17.0 ps (ring_clk). The
repair resized 5 cells and inserted 167 hold buffers; 377 nets were
routed again, which left 241 violations.

The FF pass read its own extraction. Hold at FF was -107.1 ps on 1,294
clk_div4 endpoints before repair and -56.1 ps after 34 hold buffers
(RSZ-0064). Legalizing those buffers moved neighbouring cells by
1,377 um in all, so 9,103 nets were routed again, and the router
stopped with DRT-1231: the pin even_index[48]/D had no access point.

4. What changed for route-4
===========================

- The route stage moves pins clear of the supply grid before global
  route, keeping the pin order (commits bcbeb5c, a87be8c, de2c692).
- The ECO locks the cells that its repair left alone while it
  legalizes, and it routes again a net whose pin lost its access point
  (commits 1adae81, cdaec41).
- The clock trees give each macro its own buffer (commit 9523be6).

5. Not run
==========

The FF pass to its end, the GDS, sign-off, the views and the own
checks on a final database.
