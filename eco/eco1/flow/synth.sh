#!/usr/bin/env bash
# ============================================================================
# synth.sh
# ECO 1 synthesis of the patched top RTL
# ============================================================================

# usage: synth.sh TREE WORK LANE_VIEWS THREADS DONT_USE
set -euo pipefail

tree=$1
work=$2
lane_views=$3
threads=$4
dont_use=$5
root=$(cd "$(dirname "$0")/../../.." && pwd)

# The flow SDC sources its parts by paths from the repository root
cd "$root"

# Same file list as the released config, taken from the patched copy
files=$(ls "$tree"/rtl/common/*.sv | sort)
files="$files $(ls "$tree"/rtl/top/*.sv | sort)"

orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/fps_top/config.mk" WORK_HOME="$work" \
    NUM_CORES="$threads" DONT_USE_CELLS="$dont_use" LANE_VIEWS="$lane_views" \
    VERILOG_FILES="$(echo $files)" "$@"
}

orfs clean_synth
orfs synth
