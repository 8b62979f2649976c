===================================================================
views-2: mac\_ slot arcs, free keep-out, models against flat timing
===================================================================

1. Views and what changed
=========================

The hand-off views of pcs_rx are written by flow/views.tcl from the
final database, and ``make check-views`` reads them back. This run
wrote and checked them from route-4's final database with the SPEF of
route-4's sign-off extraction at SS, TT and FF. Three faults of the
earlier views were answered:

- The Liberty models had no arc for the 1,168 mac\_ slot outputs.
- The abstract obstructed M1 to M7 and the implant layers over the
  whole outline, the keep-out square at the south-west corner included,
  where the chip places its process and thermal monitor.
- check-views compared the three models with each other only. It now
  compares every arc of every model with flat timing of the block at
  the same corner.

2. Arcs of the mac\_ slots
==========================

write_timing_model builds each clock-to-output arc from the launching
clock's edge and hangs it on that clock's pins. clk_div4 is declared on
u_clock_reset.u_div4_root_gate.u_cell/GCLK, which is no port of the
model, so the arcs of every output launched on it were dropped without
a message. The clock port itself was never the problem: the flat timing
of the block does count the whole clock path from the clk_core pin. The
report below (SS, extracted wires, route-4) shows the clk_div4 path of
mac_data[5] starting at clk_core through the clock mux and the root
gate:

.. code-block:: text

   0.0    0.0   clock clk_div4 (rise edge)
   0.0    0.0 ^ clk_core (in)
  63.6   63.6 ^ u_clock_reset.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)
  31.2   94.8 ^ u_clock_reset.u_div4_root_gate.u_cell/GCLK (ICGx5_ASAP7_75t_SL)
   ...
   4.7  363.5 ^ mac_data[5]/CLK (SDFHx1_ASAP7_75t_L)
  68.6  432.1 v mac_data[5]/QN (SDFHx1_ASAP7_75t_L)
  32.7  464.8 ^ _082273_/Y (INVx2_ASAP7_75t_R)

The model is therefore written from its own SDC (func_model_CORNER.sdc
in the views work folder, made by views.tcl from func.sdc). It drops
the input drivers, the port budgets and the two create_generated_clock
lines, and declares clk_div2 and clk_div4 with ``create_clock -add`` on
the clk_core port (periods 2,000 and 4,000 ps, high from 0 to 500 ps,
as the edges {1 2 5} and {1 2 9} of func.sdc give). ``set_sense -type
clock -stop_propagation`` then keeps each clock on its own tree: the
divided clocks stop at the inputs of the clk_core tree, and clk_core
and the other divided clock stop at each root gate's GCLK. clk_div4 so
reaches exactly its own registers from the clk_core pin, with the mux
and the root gate in its latency as in flat timing, and its arcs land on
clk_core. Every mac\_ output now has one rising-edge arc from clk_core
in each model, and the remaining arcs are unchanged (mac_strobe,
ring_out_frame and pma\_ give the same values as the models of the
earlier views).

Two consequences. write_timing_model gives a clock port its
min_clock_tree_path and max_clock_tree_path only when exactly one
clock is declared on it, so clk_core has lost them (the earlier SS
model gave 280.9 ps rising). The models hold one clock-to-output per
edge, the greatest, so the chip cannot time the mac\_ outputs' hold
from them.

3. Abstract and keep-out
========================

write_abstract_lef with bloated layers covers the outline on every used
layer. The lef step now cuts each obstruction to the outline and
removes the square of keepout_size (24.0 um) from it, which leaves two
rectangles on each of the 13 obstructed layers (LVTN to SLVTP, M1 to
M7), 26 in all. The layout check then reads the abstract back and
checks, beside the earlier items, that every pin has exactly the
shapes of its block terminal and that no obstruction or pin of the
abstract, and no cell, supply strap shape or pin of the layout, lies
in the square.

.. code-block:: text

   abstract: 1490 signal pins, 26 obstructions
   abstract: pin shapes checked against the layout, 0 differ
   keep-out: 24.0 um square, obstructed in the abstract on 0 of 13 layers, 0 layout shapes in it
   netlist: pcs_rx.v 103787 instances, 0 supply ports
   netlist: pcs_rx_physical.v 704511 instances, 2 supply ports
   abstract and netlists agree with final.odb

4. What ran
===========

The make targets would have rebuilt every stage from synthesis in a new
build folder, so the openroad steps of views.mk were run by hand with
its environment, one thread each on two pinned cores: lef, netlist,
liberty at SS, TT and FF, flat at SS, TT and FF, check_layout and
check_liberty. The SPEF of each corner was sign-off's extraction of
route-4. Each liberty or flat session took about 4 to 6 minutes on a
loaded machine. check_spef was not run again: the liberty and flat
sessions read the same SPEF through the same filter of naming faults.

Route-4's SPEF names about 1,160 mac\_ port nets after the flop that
drove them, so their inner nodes are not found (``pin
mac_data[704]:22 not found``). The model and the flat timing read the
same file, so their comparison cannot show it, and the absolute mac\_
arcs below may be off on those nets. The naming was fixed in
synthesis (8a0e500) and is not yet on a routed database.

5. Models against flat timing
=============================

The flat session times the block at one corner with func.sdc's own
generated clocks, without drivers, budgets, derates or clock
uncertainty, because write_timing_model leaves these out as well. Each
port gets zero delay against its clock. Setup and hold are read as the
model defines them (the worst over the port's endpoints), and clock to
output as the data arrival at the port from the launching edge with a
5 fF load. The check then loads the three models as corners, wires
every port out of a top, and measures the same quantities. The
tolerance is 5 ps. The tables below give, for each group of arcs, the
greatest flat and model values and the worst difference (model less
flat), in ps.

At SS:

=============== ===== ======== ========= ========== ================
Arcs            Ports Flat max Model max Worst diff Port
=============== ===== ======== ========= ========== ================
pma\_ setup     264   -112.7   -112.7    -0.0       pma_data[159]
pma\_ hold      264   300.4    300.4     -0.0       pma_data[30]
mac\_ slots     1,168 611.2    605.4     -5.8       mac_valid[3]
mac_strobe      1     446.4    445.5     -0.9       mac_strobe
ring\_ setup    9     -10.3    -10.3     +0.0       ring_in_data[7]
ring\_ hold     9     99.1     99.1      -0.0       ring_in_data[2]
ring\_ outputs  9     473.6    457.1     -16.5      ring_out_frame
=============== ===== ======== ========= ========== ================

At TT:

=============== ===== ======== ========= ========== ================
Arcs            Ports Flat max Model max Worst diff Port
=============== ===== ======== ========= ========== ================
pma\_ setup     264   -124.1   -124.1    -0.0       pma_data[213]
pma\_ hold      264   227.1    227.1     -0.0       pma_data[131]
mac\_ slots     1,168 475.7    468.8     -6.9       mac_valid[3]
mac_strobe      1     337.4    336.6     -0.9       mac_strobe
ring\_ setup    9     -29.9    -29.8     -0.0       ring_in_data[7]
ring\_ hold     9     86.1     86.1      -0.0       ring_in_data[3]
ring\_ outputs  9     380.8    362.5     -18.4      ring_out_frame
=============== ===== ======== ========= ========== ================

At FF:

=============== ===== ======== ========= ========== ================
Arcs            Ports Flat max Model max Worst diff Port
=============== ===== ======== ========= ========== ================
pma\_ setup     264   -103.1   -103.1    +0.0       pma_data[33]
pma\_ hold      264   194.0    194.0     +0.0       pma_data[8]
mac\_ slots     1,168 406.0    398.1     -7.9       mac_valid[3]
mac_strobe      1     279.1    278.2     -0.9       mac_strobe
ring\_ setup    9     -40.0    -40.1     +0.0       ring_in_data[2]
ring\_ hold     9     83.3     83.3      -0.0       ring_in_frame
ring\_ outputs  9     331.9    312.5     -19.4      ring_out_frame
=============== ===== ======== ========= ========== ================

Every input arc agrees within 0.1 ps. The outputs come out early in the
model, and check_liberty fails with 20 arcs beyond 5 ps: eleven
mac_data ports, mac_valid[3] and ring_out_frame at SS, mac_valid[1],
mac_valid[3] and ring_out_frame at TT, and mac_valid[0], mac_valid[1],
mac_valid[3] and ring_out_frame at FF. The largest differences are on
the longest port nets. write_timing_model takes the arrival at the port
on the block's own wire, subtracts the driver's delay into that wire's
capacitance as a lumped load, adds the driver's delay at the chip's
load, and gives the wire as the pin's capacitance (55.7 fF on
ring_out_frame, 17.9 fF on mac_valid[3]). The model of ring_out_frame at
SS reads 457.1 ps, which is its table at 5 fF plus that pin capacitance,
so the chip sees the wire's capacitance but not its resistance. The
model is early by about the wire's RC delay. The models are left as written and the
miss stands: it can be closed by buffering the long port nets near their
pins, or by a tolerance with this reason once the chip accepts it.

6. Checks seen to fail
======================

Each new check was run once on a bad input, and each stopped with
FLW-0074 or FLW-0075, as listed below.

=============================== ============================================ ================================================
Check                           Bad input                                    Result
=============================== ============================================ ================================================
Keep-out free in the abstract   route-4's earlier abstract                   obstructs the keep-out on 13 layers
Pins as the layout has them     scan_out[0] moved up 0.144 um in the LEF     pin scan_out[0] has shapes ..., 1 pin differs
Keep-out free in the layout     a database with one tap cell at (5, 5) um    1 cell, strap shape or pin in the keep-out
Every modelled port has arcs    route-4's earlier models                     mac_control[127] has no arc (1,168 ports)
Models against flat timing      SS model, pma_data[0] fall hold +10 ps       pma_data[0] hold 272.8 ps, flat 262.8 ps
=============================== ============================================ ================================================

7. Not checked
==============

- ``make views check-views`` was not run as a whole, because it would
  have rebuilt every stage in the new build folder. The steps ran as
  section 4 says.
- Signal wires in the keep-out square are not read by the layout check.
  The router had obstructions on M1 to M7 over the square.
- Output hold (min clock to output) and the clock tree paths of clk_core
  are not in the models, as section 2 says. Slews at the model's inputs
  are zero, since the models are written without drivers.
- The integration notes (section 7) still say that the mac\_ outputs
  have no arc and that the keep-out is obstructed.
