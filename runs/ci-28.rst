===============================================
ci-28: clean clone of 1000a7a
===============================================

A clean clone of 1000a7a, which changes only the README and the
integration notes after ci-27's 1739d28 and its record, ran the
committed `.ci/run` (make -j3 test) with an empty HOME and PATH only on
the otherwise idle machine and passed in 436 s (rc 0): bench 17 of 17,
coverage 3 of 3, mutants 2 of 2, the divided-clock check catching the
bad divider, and the floorplan check passing on the placed database
and failing the copy with lane 1 moved on exactly its two items. The
commit that adds this record changes only records and the README.
