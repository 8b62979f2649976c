===============================================
ci-36: clean clone of b9f2f03
===============================================

A clean clone of b9f2f03 (clean-5's records and README) ran the
committed `.ci/run` (make -j3 test) with an empty HOME and PATH only,
on the otherwise idle machine, and passed in 562 s (rc 0), with the
same check results as ci-35. The commit that adds this record changes
run records and the README only.
