#!/bin/bash
# ----------------------------------------------------------------------
# eco_route.sh : runs eco_route.tcl until the router ends, each try in
# a new OpenROAD session, at most five tries; nothing when the pass
# left its mark that it changed nothing (eco.tcl)
# ----------------------------------------------------------------------
# usage: eco_route.sh OPENROAD_COMMAND...   (FLOW_TO, FLOW_CORNER and
# FLOW_RESULTS in the environment)
set -u
rm -f "$FLOW_RESULTS/$FLOW_TO.retry"
if [ -e "$FLOW_RESULTS/$FLOW_TO.unchanged" ]; then
    echo "eco_route.sh: the pass changed nothing, $FLOW_TO was saved without a route"
    exit 0
fi
for attempt in 1 2 3 4 5; do
    "$@" "$(dirname "$0")/eco_route.tcl"
    status=$?
    if [ $status -eq 0 ]; then exit 0; fi
    if [ $status -ne 3 ]; then exit $status; fi
    echo "eco_route.sh: try $attempt stopped on a pin without access point, which counts as a failure of the route; trying again"
done
echo "eco_route.sh: five tries stopped on pins without access point" >&2
exit 1
