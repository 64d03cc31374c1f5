#!/usr/bin/env bash
# ============================================================================
# starvation_reva.sh    the rev B starvation run against the rev A RTL
# ============================================================================
#
# The rev B bench's starvation run must fail on the rev A scheduler, which
# has no guard: without the guard the oldest entry is picked after the
# younger ones of its table bank, so the request order at the pricer ports
# differs from the reference model's with the guard on. This script builds
# the rev B bench around an RTL copy (rev A by default), runs both
# starvation cases of rev B (the pricer-port case of the ECO and the
# blocked-oldest case of the rev B case set) and passes only if each case
# was loaded and the bench failed on the request order. A bench that passes, a case that was not read, a compile error or a
# run without a verdict line fails the script.

set -euo pipefail

RTL_DIR=${RTL_DIR:-rtl}
BENCH_DIR=${BENCH_DIR:-build/revb/src/tb}
CASES=${CASES:-"eco/cases/starvation_guard ${BENCH_DIR%/tb}/tests/cases/starvation"}
RUN_BUILD=${RUN_BUILD:-build/checks/starvation_reva}

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=""
for name in $files; do
    sources="$sources $RTL_DIR/${name#rtl/}"
done
for input in "$BENCH_DIR/pricer_model.sv" "$BENCH_DIR/vega_engine_tb.sv" $sources; do
    if [ ! -f "$input" ]; then
        echo "starvation_reva: FAIL, $input is missing"
        exit 1
    fi
done

rm -rf "$RUN_BUILD"
mkdir -p "$RUN_BUILD"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module vega_engine_tb --Mdir "$RUN_BUILD/obj_dir" -o sim \
    "$BENCH_DIR/pricer_model.sv" "$BENCH_DIR/vega_engine_tb.sv" \
    $sources rtl/models/*.sv > "$RUN_BUILD/compile.log" 2>&1 || {
    grep -i error "$RUN_BUILD/compile.log" | head -20
    echo "starvation_reva: FAIL, the bench does not compile on $RTL_DIR"
    exit 1
}

for case in $CASES; do
    log="$RUN_BUILD/$(basename "$case").log"
    "$RUN_BUILD/obj_dir/sim" +case="$case" > "$log" 2>&1 || true
    grep -E "^(case |ERROR|BENCH)" "$log" | head -8
    loaded=$(sed -n "s/^case .*: \([0-9]*\) ingress beats, [0-9]* readout beats, \([0-9]*\) requests.*/\1 \2/p" \
        "$log" | head -1)
    if [ ! -f "$case/requests.hex" ] || [ -z "$loaded" ] || [ "${loaded% *}" -eq 0 ] || [ "${loaded#* }" -eq 0 ]; then
        echo "starvation_reva: FAIL, the case $case was not loaded"
        exit 1
    fi
    if grep -q "^BENCH PASS" "$log"; then
        echo "starvation_reva: FAIL, the starvation run $case passes on $RTL_DIR"
        exit 1
    fi
    if ! grep -q "^BENCH FAIL: .* first: lane [01] request " "$log"; then
        echo "starvation_reva: FAIL, no request-order miss and no verdict in $log"
        exit 1
    fi
done
echo "starvation_reva: $(( $(date +%s) - start )) s"
echo "starvation_reva: PASS, each starvation run fails on $RTL_DIR at the request order, as it must"
