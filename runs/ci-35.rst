===============================================
ci-35: clean clone of f272384
===============================================

A clean clone of f272384 (clean-5's verdict, signoff/pending rows,
README, record and picture) ran the committed `.ci/run` (make -j3
test) with an empty HOME and PATH only, on the otherwise idle machine,
and passed in 576 s (rc 0), with the same check results as ci-34.
f791255 and the commit that adds this record change the README and run
records only.
