#!/usr/bin/env bash
# ============================================================================
# view_vs_flat.sh
# Lane-boundary slack through the views against flat timing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
memories="$FLOW_HOME/platforms/asap7/lib/NLDM"
corner="${VIEW_FLAT_CORNER:-fast}"

case "$corner" in
    slow) list=WC_NLDM_LIB_FILES ;;
    fast) list=BC_NLDM_LIB_FILES ;;
    *)
        echo "VIEW_FLAT_CORNER must be slow or fast, not $corner"
        echo "VIEW VS FLAT FAIL"
        exit 1
        ;;
esac

# Standard cells as the lane flow reads them, with every memory's typical view
cells="$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/fps_lane/config.mk" WORK_HOME=build/own_checks/make \
    "print-$list" | sed -n "s/^$list: //p")"
if [ -z "$cells" ]; then
    echo "no standard-cell Liberty from $FLOW_HOME"
    echo "VIEW VS FLAT FAIL"
    exit 1
fi

VIEW_FLAT_LIBS="$cells $memories/fakeram_256x128.lib $memories/fakeregfile_128x64.lib $memories/fakeregfile_64x64.lib"
export VIEW_FLAT_CORNER="$corner" VIEW_FLAT_LIBS

exec sta -no_init -exit scripts/view_vs_flat.tcl
