#!/usr/bin/env bash
# ============================================================================
# integration_check.sh
# Integration check of a block's views by corner
# ============================================================================
set -uo pipefail

usage() {
    echo "usage: $0 BLOCK VIEWS [--corners 'slow typical fast'] [--lef FILE] [--lib-dir DIR]"
    echo "       [--sdc FILE] [--reference '[CORNER:]CLOCK=PS ...'] [--out DIR]"
    exit 2
}

[ $# -ge 2 ] || usage
block="$1"
views="$2"
shift 2

root="$(cd "$(dirname "$0")/.." && pwd)"
corners="slow typical fast"
lef="$views/$block.lef"
lib_dir="$views"
sdc="$root/constraints/$block.func.sdc"
out="$root/build/integration_check/$block"
reference=""

while [ $# -gt 0 ]; do
    case "$1" in
        --corners)   corners="$2"; shift 2 ;;
        --lef)       lef="$2"; shift 2 ;;
        --lib-dir)   lib_dir="$2"; shift 2 ;;
        --sdc)       sdc="$2"; shift 2 ;;
        --reference) reference="$2"; shift 2 ;;
        --out)       out="$2"; shift 2 ;;
        *)           usage ;;
    esac
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
platform="$FLOW_HOME/platforms/asap7"
mkdir -p "$out"

# Kit corner of each view corner, for the driving cell of the constraints
declare -A kit_corner=([slow]=SS [typical]=TT [fast]=FF)

failed=0
for corner in $corners; do
    if [ -z "${kit_corner[$corner]:-}" ]; then
        echo "$corner: no such corner"
        failed=1
        continue
    fi
    cell_libs="$(ls "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_LVT_"${kit_corner[$corner]}"_nldm_*.lib* 2>/dev/null)"
    log="$out/$corner.log"

    # Stated arrivals: CLOCK=PS for every corner, CORNER:CLOCK=PS for one
    corner_reference=""
    for item in $reference; do
        case "$item" in
            "$corner":*) corner_reference="$corner_reference ${item#*:}" ;;
            *:*)         ;;
            *)           corner_reference="$corner_reference $item" ;;
        esac
    done

    CHECK_BLOCK="$block" CHECK_CORNER="$corner" CHECK_LEF="$lef" \
    CHECK_LIB="$lib_dir/${block}_$corner.lib" CHECK_SDC="$sdc" CHECK_ROOT="$root" \
    CHECK_TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
    CHECK_CELL_LEF="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    CHECK_CELL_LIBS="$cell_libs" CHECK_OUT="$out" CHECK_REFERENCE="$corner_reference" \
        timeout 600 openroad -no_init -no_splash -exit "$root/scripts/integration_check.tcl" > "$log" 2>&1
    status=$?
    verdict="$(grep -E '^INTEGRATION CHECK (PASS|FAIL)$' "$log" | tail -1)"
    summary="$(grep -E '^worst setup slack' "$log" | tail -1)"
    if [ $status -ne 0 ] || [ "$verdict" != "INTEGRATION CHECK PASS" ]; then
        failed=1
        echo "$corner: FAIL (exit $status), see $log"
        grep -E '^(error|fail|pin mismatch):' "$log" | head -20 | sed 's/^/  /'
    else
        echo "$corner: pass, $summary"
    fi
done

if [ $failed -ne 0 ]; then
    echo "INTEGRATION CHECK FAIL"
    exit 1
fi
echo "INTEGRATION CHECK PASS"
