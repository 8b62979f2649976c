===============================================
ci-26: clean clone of c9cd08d
===============================================

A clean clone of c9cd08d ran the committed `.ci/run` (make -j3 test)
with an empty HOME and PATH only, beside a 12-thread route trial
(route-21, section 15), and passed in 812 s (rc 0) with the same PASS
lines as ci-25: bench 17 of 17, coverage 3 of 3, mutants 2 of 2, the
divided-clock check catching the bad divider, and the floorplan check
passing on the placed database and failing the copy with lane 1 moved
on exactly its two items. c9cd08d differs from ci-25's c92d15d in the
port list (378e1dc), which CI does not run, and in records and
documents.
