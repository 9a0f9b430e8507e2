#!/bin/sh
set -e
out=$1
design=$2
shift 2
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$out"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    signoff/designs/$design.json)
macros=""
if [ "$design" = mlse_top ]; then
    macros=$(ls tb/macros/*.v)
fi

# XCHECK_BREAK=ring_reset_wait takes the core's wait for ring_rst_n away.
defines=""
case "${XCHECK_BREAK:-}" in
    "") ;;
    ring_reset_wait) defines=-DXCHECK_BREAK_RING_RESET_WAIT ;;
    *) echo "FAIL: unknown rule to break '$XCHECK_BREAK'"; exit 1 ;;
esac

# The kit's sequential models give the clock gate cell.
iverilog -g2012 $defines -o "$out/$design.vvp" flow/checks/reset_xcheck_${design#mlse_}_tb.v \
    $files $macros "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/$design.build.log" 2>&1 || {
    tail -5 "$out/$design.build.log"
    exit 1
}
status=0
vvp -n "$out/$design.vvp" "$@" > "$out/$design.log" 2>&1 || status=$?
grep -E "^(FAIL|PASS|note|mlse_)" "$out/$design.log"

# An assertion in the RTL that fires on an unknown is a failure too.
if grep -q "^ERROR" "$out/$design.log"; then
    grep "^ERROR" "$out/$design.log" | sort | uniq -c | head -5
    echo "FAIL: assertions in the RTL fired"
    exit 1
fi
[ $status -eq 0 ] && grep -q "^PASS" "$out/$design.log"
