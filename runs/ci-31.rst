===============================================
ci-31: clean clone of bd0b914
===============================================

A clean clone of bd0b914, which moves the ECO's hold buffer limits
from clocks.tcl to eco.tcl and raises the shift pass's limit to 800,
ran the committed `.ci/run` (make -j3 test) with an empty HOME and PATH
only and passed in 1,281 s (rc 0), beside clean-4's shift pass at 14
threads, so on a shared machine: the ECO summary check passing a pass
whose route was skipped and failing the bad logs, bench 17 of 17,
coverage 3 of 3, mutants 2 of 2, the divided-clock check catching the
bad divider (1,459 misses), and the floorplan check passing on the
placed database and failing the copy with lane 1 moved on exactly its
two items. The ECO passes are not part of make test.
