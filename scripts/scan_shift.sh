#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    scan shift simulation of the final netlist
# ============================================================================

set -euo pipefail

NETLIST=${NETLIST:-build/flow/6_final.v}
CHAIN_REPORT=${CHAIN_REPORT:-build/flow/reports/scan_chains.txt}
SCAN_BUILD=${SCAN_BUILD:-build/checks/scan_shift}
SEED=${SEED:-1}

for input in "$NETLIST" "$CHAIN_REPORT"; do
    if [ ! -f "$input" ]; then
        echo "scan_shift: FAIL, $input is missing"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

. scripts/cell_models.sh "$SCAN_BUILD"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -o "$SCAN_BUILD/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.sv "$NETLIST" $models > "$SCAN_BUILD/compile.log" 2>&1 || {
    grep -i error "$SCAN_BUILD/compile.log" | head -20
    echo "scan_shift: FAIL, $NETLIST does not compile"
    exit 1
}

status=0
vvp -n "$SCAN_BUILD/scan_shift.vvp" +chain_report="$CHAIN_REPORT" +seed="$SEED" \
    > "$SCAN_BUILD/scan_shift.log" 2>&1 || status=$?
grep -v "^VCD\|finish called" "$SCAN_BUILD/scan_shift.log"
echo "scan_shift: $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: PASS" "$SCAN_BUILD/scan_shift.log"; then
    exit 1
fi
