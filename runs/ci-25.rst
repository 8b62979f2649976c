===============================================
ci-25: clean clone of c92d15d
===============================================

A clean clone of c92d15d ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only, at nice 10 beside route-21's ECO
route at 14 threads, and passed in 512 s (rc 0): bench 17 of 17,
coverage 3 of 3, mutants 2 of 2, the divided-clock check catching the
bad divider, and the floorplan check passing on the placed database
(18 of 20 items, 2 not checked on it) and failing the copy with lane 1
moved on exactly its two items. c92d15d differs from ci-24's 80319ed in
the ECO's code (flow/eco.tcl, eco_clocks.tcl, eco_ports.tcl,
eco_ports_list.tcl, eco_route.tcl), which CI does not run, and in
records. A first clone of the same commit, run without its exit code
being written, ended in 590 s with the same PASS lines and no make
error. Later commits on main change the port list (378e1dc), records
and documents.
