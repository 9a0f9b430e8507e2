#!/bin/bash
# DETAILED ROUTE OF THE TIMING ECO, STARTED AGAIN AFTER A STOP
# Each attempt routes in a session of its own from start.odb, a copy of the
# repair's database (5_4_eco_grt.odb) in 5_4_eco_route beside the results.
# The router can stop in its first pass with DRT-1231 (a pin without an
# access point in a routing window) on a net whose wires were kept (top
# r25's route of its changed nets, SE pins of SDFHx1 flops). After such a
# stop the wires of every net that it names are taken off start.odb
# (route_cut_net.tcl) and the route starts again, for at most
# ECO_ROUTE_CUTS (12) stops. An attempt that writes no database and names
# no such pin stops the stage with the attempt's own errors. Each stopped
# attempt's output is kept as attempt_N.log, and the nets cut as cut.log.
#
# usage: eco_route.sh RESULTS_DIR SCRIPT orfs-command...
# The flow's load_design reads its input from the results folder, so
# ECO_ROUTE_INPUT is given relative to it.
set -euo pipefail
results=$1 script=$2
shift 2
start=$results/5_4_eco_grt.odb
work_name=5_4_eco_route
work=$results/$work_name
[ -f "$start" ] || { echo "eco_route: no $start" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cp "$start" "$work/start.odb"

cuts=0
while :; do
    rm -f "$results/5_route.odb"
    status=0
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_5_eco_route \
        ECO_ROUTE_INPUT="$work_name/start.odb" 2>&1 | tee "$work/attempt.log" || status=$?
    [ -f "$results/5_route.odb" ] && break
    cp "$work/attempt.log" "$work/attempt_$cuts.log"
    if [ "$cuts" -ge "${ECO_ROUTE_CUTS:-12}" ]; then
        echo "eco_route: the route wrote no database after $cuts restarts (status $status)" >&2
        exit 1
    fi
    if ! grep -q 'DRT-1231' "$work/attempt.log"; then
        echo "eco_route: attempt $cuts wrote no database and stopped on no pin without an access point (status $status); its errors:" >&2
        grep -E '^\[ERROR|^Error' "$work/attempt.log" >&2 || echo "  (none in $work/attempt_$cuts.log)" >&2
        exit 1
    fi
    CUT_ODB=$work/start.odb CUT_LOG=$work/attempt.log \
        openroad -no_init -no_splash -exit "$(dirname "$0")/route_cut_net.tcl" \
        > "$work/cut.tmp" 2>&1 || { cat "$work/cut.tmp" >&2; exit 1; }
    grep "FLW-0928" "$work/cut.tmp" | tee -a "$work/cut.log"
    cuts=$((cuts + 1))
done
