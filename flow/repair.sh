#!/bin/sh
# ============================================================================
# repair.sh    attempts of the routed repair stage
# ============================================================================

# An attempt that stops on pins without access is run again with those
# pins' nets rerouted too. After three attempts the routed database goes on
# unchanged.

rm -f "$FLOW_BUILD/repair_blocked_pins.txt"
for attempt in 1 2 3; do
    echo "repair: attempt $attempt"
    if $OPENROAD flow/repair.tcl; then
        exit 0
    fi
    if ! grep -q . "$FLOW_BUILD/repair_blocked_pins.txt" 2>/dev/null; then
        exit 1
    fi
done
echo "repair: no attempt routed clean, the routed database goes on unchanged"
cp "$FLOW_BUILD/5_2_route.odb" "$FLOW_BUILD/5_3_repair.odb"
