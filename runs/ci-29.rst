===============================================
ci-29: clean clone of c998809
===============================================

A clean clone of c998809, which adds the ECO summary check
(check-eco-summary, first in make test) after bedd502's summary change,
ran the committed `.ci/run` (make -j3 test) with an empty HOME and PATH
only and passed in 840 s (rc 0), beside run clean-4's synthesis and
placement at 14 threads: the ECO summary check passing a pass whose
route was skipped and failing a route log without a summary line and a
missing log, bench 17 of 17, coverage 3 of 3, mutants 2 of 2, the
divided-clock check catching the bad divider, and the floorplan check
passing on the placed database and failing the copy with lane 1 moved
on exactly its two items.
