=======================================
ci-1: CI on a clean clone after scan stitching joined the flow
=======================================

1. Result
=========

`bash .ci/run` on a clean clone of commit 6fdef2f, with an empty HOME,
failed at the early check on the globally placed database::

    FAIL  exceptions   2 of 3 items passed, 133 s
            fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:112, set_false_path at constraints/func.sdc:113

2. Cause and fix
================

The scan_out bounds added with the scan stage match paths only once the
chains are stitched; before that scan_out is driven by tie cells. The
early check now reads the placed database after repair and scan
stitching (scan.odb), where all 14 exceptions match paths (commit
f759038).

3. Before and after
===================

The two clean-clone runs are compared below.

=============== ================== ================================
Item            6fdef2f            f759038
=============== ================== ================================
early check     FAIL (exceptions)  PARTIAL, 5 of 5 groups pass
excepted ends   35,160             2,066
CI result       rc 2, 10 min 15 s  rc 0, 17 min 15 s
=============== ================== ================================
