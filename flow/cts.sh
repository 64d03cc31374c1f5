#!/bin/sh
# ============================================================================
# cts.sh    clock tree stage: the tree, then scan order and timing repair
# ============================================================================

set -e
$OPENROAD flow/cts.tcl
$OPENROAD flow/cts_repair.tcl
