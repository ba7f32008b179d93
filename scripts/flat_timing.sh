#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Liberty lists and sessions of the flat timing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
memories="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Standard cells as the lane flow reads them, with every memory's typical view
flow_list() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$PWD/flow/fps_lane/config.mk" WORK_HOME=build/own_checks/make \
        "print-$1" | sed -n "s/^$1: //p"
}

memory_libs="$memories/fakeram_256x128.lib $memories/fakeregfile_128x64.lib $memories/fakeregfile_64x64.lib"
FLAT_SLOW_LIBS="$(flow_list WC_NLDM_LIB_FILES) $memory_libs"
FLAT_FAST_LIBS="$(flow_list BC_NLDM_LIB_FILES) $memory_libs"
export FLAT_SLOW_LIBS FLAT_FAST_LIBS

if [ "$FLAT_SLOW_LIBS" = " $memory_libs" ] || [ "$FLAT_FAST_LIBS" = " $memory_libs" ]; then
    echo "no standard-cell Liberty from $FLOW_HOME"
    echo "FLAT TIMING FAIL"
    exit 1
fi

if [ "${1:-}" = "--dev" ]; then
    export FLAT_DEV=1
fi

exec sta -no_init -exit scripts/flat_timing.tcl
