==================================================
power-1: first power and IR drop figures (route-6)
==================================================

1. Run
======

`signoff run signoff/pcs_rx.toml --only parasitics,power,ir` was run
with -j 4 on route-6's routed database (build/r6/route.odb, flow
67935d2, synthesis of 8a0e500), given as final.odb in a folder of its
own. The database has no fill and no ECO, so the figures are for the
routed cells before the last hold buffers. The command was sign-off
1.6d, with the configuration of 637efa0.

2. Result
=========

The SPEF of this database is read in full. Route-4's could not be,
because a flop that drives an output port through an inverter was
named after the port bit, and the reader took the port net's nodes for
that flop's pins (pin mac_control[4]:90 not found). Synthesis now
gives these 1,160 flops their cell type as a suffix (8a0e500), and the
run shows no unannotated net. Each check passed every item but the one
that fails a pending row under which nothing fails:

::

    FAIL  power        5 of 6 items passed, 1350 s
            fail pending/*: nothing fails under the pending row pcs_rx:power: remove the row
    FAIL  parasitics   3 of 4 items passed, 1388 s
    FAIL  ir           2 of 3 items passed, 2084 s
            note: static, with ideal supplies: VDD at the 319 points of power.sources; VSS at the 316 points of power.sources
    figures: power_mw=65.659

The figures are listed below.

========================= ============ ===========
Figure                    Route-6      Limit
========================= ============ ===========
Power at TT               65.66 mW     none
Worst IR drop, VDD        7.64 mV      1.09 %
Worst IR drop, VSS        7.13 mV      1.02 %
IR drop limit             3 %          per rail
========================= ============ ===========

The drop is taken from the M7 supply pins at the points where the
chip's M8 straps cross them, as [power] in signoff/pcs_rx.toml lists.
The macros are taken at 0.8 mW each, as the limits state, and their
supply pins and grid join the rest of the block's. The block uses about
a third of the 3% limit, which leaves two thirds for the chip's own
grid down to those points.

3. Not checked
==============

The run is on a database without fill or the ECO's last buffers, from a
flow that has changed since (route-7). The pending rows for
parasitics, power and IR drop are removed, and the final database's
sign-off run confirms the figures. Activity comes from the bench's
workload without cell delays, so glitch power is left out.
