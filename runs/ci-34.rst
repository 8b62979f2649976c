===============================================
ci-34: clean clone of 8183c71
===============================================

A clean clone of 8183c71 (clean-5's first record, README and a new
project row in signoff/pending) ran the committed `.ci/run` (make -j3
test) with an empty HOME and PATH only, at nice 10 beside clean-5's
electrical pass route, and passed in 1,045 s (rc 0): sign-off's
design, bench, coverage and mutants checks passed, lock was not
applicable in the clone's folder, the floorplan check's bad-input test
failed the moved lane on its two items, and the early check passed
placement, exceptions, constrained and sdc.
