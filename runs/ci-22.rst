===============================================
ci-22: clean clone of addf16b
===============================================

A clean clone of addf16b, whose flow, constraints, RTL, bench and
scripts equal dea70c1's (signoff/pending gained its two project rows),
ran the committed `.ci/run` (make -j3 test) with an empty HOME and PATH
only on the idle machine and passed in 489 s (rc 0), with the same
lines as ci-21: bench 17 of 17, coverage 3 of 3, mutants 2 of 2, the
floorplan check passing on the placed database and failing the copy
with lane 1 moved on exactly its two items, and the bad divider caught.
The later commits until this record change documents and records only.
