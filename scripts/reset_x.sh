#!/usr/bin/env bash
# ============================================================================
# reset_x.sh    four-state reset simulation of the synthesized netlist
# ============================================================================

set -euo pipefail

NETLIST=${NETLIST:-build/flow/1_synth.v}
RESET_BUILD=${RESET_BUILD:-build/checks/reset_x}

if [ ! -f "$NETLIST" ]; then
    echo "reset_x: FAIL, $NETLIST is missing"
    exit 1
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

. scripts/cell_models.sh "$RESET_BUILD"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -o "$RESET_BUILD/reset_x.vvp" -s reset_x_tb \
    tb/reset_x_tb.sv "$NETLIST" $models > "$RESET_BUILD/compile.log" 2>&1 || {
    grep -i error "$RESET_BUILD/compile.log" | head -20
    echo "reset_x: FAIL, $NETLIST does not compile"
    exit 1
}

status=0
vvp -n "$RESET_BUILD/reset_x.vvp" > "$RESET_BUILD/reset_x.log" 2>&1 || status=$?
grep -v "finish called" "$RESET_BUILD/reset_x.log"
echo "reset_x: $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] || ! grep -q "^reset_x: PASS" "$RESET_BUILD/reset_x.log"; then
    exit 1
fi
