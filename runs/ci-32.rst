===============================================
ci-32: clean clone of 259da30
===============================================

A clean clone of 259da30 (bd0b914 with clean-4's and ci-31's records)
ran the committed `.ci/run` (make -j3 test) with an empty HOME and PATH
only and passed in 1,234 s (rc 0), beside clean-4's electrical pass
route at 14 threads, so on a shared machine. The ECO summary check,
bench, coverage, mutants, the divided-clock check with its bad
divider and the floorplan check with its moved lane gave the same
results as ci-31.
