#!/bin/bash
# DETAILED ROUTE THAT RESUMES
# The top's detailed route runs longer than a working session (about 45
# minutes a pass at 14 threads on top r20), and a stopped router keeps
# nothing. route_resumable.tcl has the router write its database after
# every pass; this script keeps the newest complete one as resume.odb and,
# when the stage runs again on the same global route (its sum is kept),
# starts the router from it. A started route treats the wires as its own
# from the first pass that repairs violations (the first three only route
# what has no wires), so a resumed route loses those passes' time.
#
# A snapshot is complete once a newer one appears, since the router writes
# them one after the other, or once the router has begun the next pass (its
# message DRT-0195 in the attempt's log), since it writes a pass's snapshot
# before it starts the next. So a route stopped in pass N resumes from pass
# N-1's database.
#
# usage: route_resumable.sh RESULTS_DIR SCRIPT orfs-command...
set -euo pipefail
results=$1 script=$2
shift 2
grt=$results/5_1_grt.odb
snaps=$results/5_2_route_snapshots
[ -f "$grt" ] || { echo "route_resumable: no $grt" >&2; exit 1; }
sum=$(sha256sum < "$grt" | cut -d' ' -f1)

input=5_1_grt.odb
if [ -f "$snaps/grt.sum" ] && [ "$(cat "$snaps/grt.sum")" = "$sum" ] && [ -f "$snaps/resume.odb" ]; then
    input=5_2_route_snapshots/resume.odb
    echo "route_resumable: resuming from $(cat "$snaps/resume.from")"
else
    rm -rf "$snaps"
    mkdir -p "$snaps"
    echo "$sum" > "$snaps/grt.sum"
fi
run=$snaps/run
rm -rf "$run"
mkdir -p "$run"

# Pins whose track a supply shape blocks at the die's edge move to a free
# track before the route, and their nets lose their wires (pin_escape.tcl
# gives the reason). A route from the global route starts from a copy of it,
# so that the global route's sum still names the resume point's origin.
if [ "$input" = 5_1_grt.odb ]; then
    cp "$grt" "$snaps/start.odb"
    input=5_2_route_snapshots/start.odb
fi
PIN_ESCAPE_ODB=$results/$input openroad -no_init -no_splash -exit "$(dirname "$0")/pin_escape.tcl" \
    > "$snaps/pins.tmp" 2>&1 || { cat "$snaps/pins.tmp" >&2; exit 1; }
grep -q "FLW-0917" "$snaps/pins.tmp" || { cat "$snaps/pins.tmp" >&2; exit 1; }
grep -E "FLW-091[467]" "$snaps/pins.tmp" >> "$snaps/pins.log"
tail -1 "$snaps/pins.log"
# A moved pin has no access point in the database, so a resume that moved
# pins runs the router's pin access again.
pin_access=0
grep -q "FLW-0916" "$snaps/pins.tmp" && pin_access=1
# Cells that route_spread.tcl moved (make top-route-spread) have no access
# points in the resume point either; its mark stays with the resume point.
[ -f "$snaps/spread.mark" ] && pin_access=1

seal() {
    local files f keep=1 newest started
    mapfile -t files < <(ls -tr "$run"/drt_iter*.odb 2>/dev/null)
    [ "${#files[@]}" -ge 1 ] || return 0
    newest=$(basename "${files[-1]}" .odb)
    newest=${newest#drt_iter}
    started=$(sed -n 's/.*DRT-0195\] Start \([0-9]*\)[a-z]* optimization iteration.*/\1/p' "$snaps/attempt.log" 2>/dev/null | tail -1)
    if [ -n "$started" ] && [ "$started" -gt "$newest" ]; then
        keep=0
    fi
    [ "${#files[@]}" -gt "$keep" ] || return 0
    # The loop below and the background sealer can both get here; a file
    # that the other has taken is passed over.
    for f in "${files[@]:0:${#files[@]}-keep}"; do
        mv -f "$f" "$snaps/resume.odb.$BASHPID" 2>/dev/null || continue
        mv -f "$snaps/resume.odb.$BASHPID" "$snaps/resume.odb"
        echo "$(basename "$f") of the run from $input, $(date -u +%FT%TZ)" > "$snaps/resume.from"
    done
}
( while sleep 10; do seal; done ) &
sealer=$!
trap 'kill $sealer 2>/dev/null || true' EXIT

# A resumed route can stop in its first pass with DRT-1231 (a pin without an
# access point in a routing window) on a net whose wires came from the
# database: top r20's did on SDFHx1 pins with and without the router's pin
# access, and r23's without it. The wires of the nets that the stop names
# are taken off the resume point (route_cut_net.tcl), so that the router
# routes them from their guides, and the route starts again, for at most
# ROUTE_RESUME_CUTS (8) such stops. Each is listed in cut.log, and each
# stopped attempt's output is kept as attempt_N.log.
cuts=0
while :; do
    rm -f "$results/5_2_route.odb"
    status=0
    "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_2_route \
        ROUTE_INPUT="$input" ROUTE_PIN_ACCESS=$pin_access ROUTE_SNAPSHOT_DIR="$run" 2>&1 | tee "$snaps/attempt.log" || status=$?
    [ -f "$results/5_2_route.odb" ] && break
    # The stopped attempt's complete passes are kept, the rest dropped, so
    # that the next attempt's snapshots are the only ones in the folder.
    seal
    rm -f "$run"/drt_iter*.odb
    # Each stopped attempt's output stays beside the resume point, since the
    # next attempt writes attempt.log and the stage's log anew.
    cp "$snaps/attempt.log" "$snaps/attempt_$cuts.log"
    if [ ! -f "$snaps/resume.odb" ] || [ "$cuts" -ge "${ROUTE_RESUME_CUTS:-8}" ]; then
        echo "route_resumable: the route wrote no database (status $status)" >&2
        exit 1
    fi
    input=5_2_route_snapshots/resume.odb
    # route_cut_net.tcl stops on a log without DRT-1231, and so the stage.
    CUT_ODB=$snaps/resume.odb CUT_LOG=$snaps/attempt.log \
        openroad -no_init -no_splash -exit "$(dirname "$0")/route_cut_net.tcl" \
        > "$snaps/cut.tmp" 2>&1 || { cat "$snaps/cut.tmp" >&2; exit 1; }
    grep "FLW-0928" "$snaps/cut.tmp" | tee -a "$snaps/cut.log"
    cuts=$((cuts + 1))
done
kill $sealer 2>/dev/null || true
wait $sealer 2>/dev/null || true
rm -rf "$snaps"
