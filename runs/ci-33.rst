===============================================
ci-33: clean clone of 6235725
===============================================

A clean clone of 6235725 (clean-4's last records and README) ran the
committed `.ci/run` (make -j3 test) with an empty HOME and PATH only and
passed in 1,020 s (rc 0), beside clean-4's sign-off run, with the same
check results as ci-32.
