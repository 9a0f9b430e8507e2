#!/bin/bash
out=$1
shift
seeds=${*:-$(seq 1 100)}
periods=${RANDOM_RING_PERIODS:-1.882 10 30 100}
tests="resets powerup"
parallel=4
limit=${RANDOM_TIME_LIMIT:-600}
design=signoff/designs/mlse_top.json

if [ -z "$out" ]; then
    echo "FAIL: no output folder"
    exit 1
fi
for value in $seeds; do
    case "$value" in
        ''|*[!0-9]*|0) echo "FAIL: seed '$value' is not a whole number from 1"; exit 1 ;;
    esac
done
for value in $periods; do
    case "$value" in
        ''|*[!0-9.]*) echo "FAIL: ring_clk period '$value' is not a number of ns"; exit 1 ;;
    esac
done
case "$limit" in
    ''|*[!0-9]*|0) echo "FAIL: time limit '$limit' is not a whole number of seconds"; exit 1 ;;
esac
for tool in verilator python3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool is missing"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out/logs"

# SOURCES
# The bench, its timescale and the macro models are read from the design
# file with the RTL list.
python3 - "$design" > "$out/sources" <<'EOF' || { echo "FAIL: $design cannot be read"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
models = [path for macro in design["macros"] for path in macro.get("model", [])]
print(bench["top"])
print(bench["timescale"])
print(" ".join(bench["files"] + design["files"] + models))
EOF
top=$(sed -n 1p "$out/sources")
timescale=$(sed -n 2p "$out/sources")
files="$(sed -n 3p "$out/sources") flow/checks/icg_model.v"
for file in $files; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done

# RANDOM_BREAK=request_start starts the ring's request at 1 and takes the
# core's wait for ring_rst_n away.
case "${RANDOM_BREAK:-}" in
    "") ;;
    request_start)
        files="$files flow/checks/random_start_break_tb.v"
        top=random_start_break_tb
        ;;
    *) echo "FAIL: unknown rule to break '$RANDOM_BREAK'"; exit 1 ;;
esac

# BUILD
# Every register and every unassigned bit starts at its own random value,
# drawn at run time from +verilator+seed by +verilator+rand+reset+2.
start=$(date +%s)
verilator --binary --timing --assert -j $parallel --top-module $top --timescale "$timescale" \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --Mdir "$out/obj" -o bench $files > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    tail -5 "$out/build.log"
    echo "FAIL: the bench did not build (status $status)"
    exit 1
fi
echo "note: $(verilator --version | head -1), bench built in $(( $(date +%s) - start )) s"

# RUNS
run_one() {
    local test=$1 seed=$2 period=$3
    local name=${test}_${seed}_${period}
    local log=$out/logs/$name.log
    local begin status first verdict
    begin=$(date +%s)
    timeout $limit "$out/obj/bench" +test=$test +seed=$seed +ring_period_ns=$period \
        +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?
    first=$(grep -m 1 -E '%Error|%Fatal|^ERROR|^BENCH FAIL' "$log")
    if [ $status -eq 124 ]; then
        verdict="FAIL $test seed $seed ring_clk $period ns: time-out after $limit s"
    elif [ -n "$first" ]; then
        verdict="FAIL $test seed $seed ring_clk $period ns: $first"
    elif [ $status -ne 0 ]; then
        verdict="FAIL $test seed $seed ring_clk $period ns: exit status $status, $(tail -1 "$log")"
    elif ! grep -q '^BENCH PASS' "$log"; then
        verdict="FAIL $test seed $seed ring_clk $period ns: no pass line"
    else
        verdict="PASS $test seed $seed ring_clk $period ns"
    fi
    echo "$verdict ($(( $(date +%s) - begin )) s)" > "$out/logs/$name.result"
}

start=$(date +%s)
runs=0
running=0
for test in $tests; do
    for period in $periods; do
        for seed in $seeds; do
            if [ $running -ge $parallel ]; then
                wait -n
                running=$((running - 1))
            fi
            run_one $test $seed $period &
            running=$((running + 1))
            runs=$((runs + 1))
        done
    done
done
wait

# VERDICT
# A run without a result file died with its shell, and counts as failed.
failed=0
for test in $tests; do
    for period in $periods; do
        for seed in $seeds; do
            result=$out/logs/${test}_${seed}_${period}.result
            if [ -s "$result" ]; then
                cat "$result"
            else
                echo "FAIL $test seed $seed ring_clk $period ns: no result"
            fi
            grep -q '^PASS' "$result" 2> /dev/null || failed=$((failed + 1))
        done
    done
done
echo "note: $runs runs in $(( $(date +%s) - start )) s, $parallel at a time"
if [ $failed -ne 0 ]; then
    echo "FAIL: $failed of $runs runs from a random start failed"
    exit 1
fi
echo "PASS: $runs runs from a random start"
