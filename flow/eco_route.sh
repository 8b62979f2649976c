#!/bin/bash
# ----------------------------------------------------------------------
# eco_route.sh : eco_route.tcl in new sessions until the router ends
# ----------------------------------------------------------------------
# usage: eco_route.sh OPENROAD_COMMAND...   (FLOW_TO, FLOW_CORNER and
# FLOW_RESULTS in the environment)
#
# Nothing is routed when the pass left its mark that it changed nothing
# (eco.tcl). Status 3 is a stop on a pin without access point, whose net
# eco_route.tcl has put on the retry list; status 4 is a held route that
# ended with violations, which is routed again as a whole database.
set -u
rm -f "$FLOW_RESULTS/$FLOW_TO.retry"
if [ -e "$FLOW_RESULTS/$FLOW_TO.unchanged" ]; then
    echo "eco_route.sh: the pass changed nothing, $FLOW_TO was saved without a route"
    exit 0
fi
for attempt in 1 2 3 4 5; do
    "$@" "$(dirname "$0")/eco_route.tcl"
    status=$?
    case $status in
        0) exit 0 ;;
        3) echo "eco_route.sh: try $attempt stopped on a pin without access point, which counts as a failure of the route; trying again" ;;
        4) echo "eco_route.sh: try $attempt, a held route, ended with violations; routing the whole database"
           export FLOW_ROUTE_FULL=1 ;;
        *) exit $status ;;
    esac
done
echo "eco_route.sh: five tries without a clean route" >&2
exit 1
