#!/bin/sh
# ============================================================================
# repair.sh    attempts of the routed repair stage
# ============================================================================

# The second attempt routes every signal net again from its guide. If
# neither attempt routes, the routed database goes on unchanged.

for attempt in 1 2; do
    echo "repair: attempt $attempt"
    if REPAIR_ATTEMPT=$attempt $OPENROAD flow/repair.tcl; then
        exit 0
    fi
done
echo "repair: no attempt routed, the routed database goes on unchanged"
cp "$FLOW_BUILD/5_2_route.odb" "$FLOW_BUILD/5_3_repair.odb"
