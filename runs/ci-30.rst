===============================================
ci-30: clean clone of 93e6654
===============================================

A clean clone of 93e6654, which takes the held retry out of the ECO
route after ci-29's c998809, ran the committed `.ci/run` (make -j3
test) with an empty HOME and PATH only and passed in 1,436 s (rc 0),
beside clean-4's split pass routing at 14 threads, so on a shared
machine: the ECO summary check passing a pass whose route was skipped
and failing the bad logs, bench 17 of 17, coverage 3 of 3, mutants 2 of
2, the divided-clock check catching the bad divider, and the floorplan
check passing on the placed database and failing the copy with lane 1
moved on exactly its two items. The ECO route is not part of make test.
