#!/bin/bash
# DETAILED ROUTE OF THE TIMING ECO, STARTED AGAIN AFTER A STOP
# The router can stop in its first pass with DRT-1231 (a pin without an
# access point in a routing window) on a net whose wires were kept. Top
# r25's ECO route stopped five times so, in about 15 minutes each, on
# SDFHx1 SE pins of the scan enable's fanout nets, and one stop named two
# pins. Inside one session the router also kept each stopped attempt's
# violations (1,125 more at 10% of pass 0 each time). So each attempt here
# is a session of its own from the repair's database (5_4_eco_grt.odb),
# and after a stop the wires of every net that the stop names are taken off
# that start point (route_cut_net.tcl), for at most ECO_ROUTE_CUTS (12)
# stops. Each stopped attempt's output is kept as attempt_N.log, and the
# nets cut as cut.log, in 5_4_eco_route beside the results.
#
# usage: eco_route.sh RESULTS_DIR SCRIPT orfs-command...
set -euo pipefail
results=$1 script=$2
shift 2
start=$results/5_4_eco_grt.odb
work=$results/5_4_eco_route
[ -f "$start" ] || { echo "eco_route: no $start" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cp "$start" "$work/start.odb"

cuts=0
while :; do
    rm -f "$results/5_route.odb"
    status=0
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_5_eco_route \
        ECO_ROUTE_INPUT="$work/start.odb" 2>&1 | tee "$work/attempt.log" || status=$?
    [ -f "$results/5_route.odb" ] && break
    cp "$work/attempt.log" "$work/attempt_$cuts.log"
    if [ "$cuts" -ge "${ECO_ROUTE_CUTS:-12}" ]; then
        echo "eco_route: the route wrote no database after $cuts restarts (status $status)" >&2
        exit 1
    fi
    # route_cut_net.tcl stops on a log without DRT-1231, and so the stage.
    CUT_ODB=$work/start.odb CUT_LOG=$work/attempt.log \
        openroad -no_init -no_splash -exit "$(dirname "$0")/route_cut_net.tcl" \
        > "$work/cut.tmp" 2>&1 || { cat "$work/cut.tmp" >&2; exit 1; }
    grep "FLW-0928" "$work/cut.tmp" | tee -a "$work/cut.log"
    cuts=$((cuts + 1))
done
