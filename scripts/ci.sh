#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Steps of the continuous integration run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
log_dir=build/ci
mkdir -p "$log_dir" build/signoff
passed=0
failed=0
failed_steps=""

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "---- $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# signoff prints SIGNOFF PARTIAL when every selected check passed or is pending
signoff_only() {
    local out="$1"
    shift
    local verdict="$log_dir/$(basename "$out").verdict"
    signoff run "$@" -j "$cores" --out "$out" | tee "$verdict"
    grep -q "^SIGNOFF PARTIAL" "$verdict"
}

# Function
step model_tests      python3 tests/test_model.py
step cases_current    bash -c 'python3 tests/cases/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step reset_reason     python3 scripts/reset_reason.py signoff/fps_top.toml signoff/fps_top_eco1.toml
step top_function     signoff_only build/signoff/ci_top signoff/fps_top.toml --only lock,design,bench,coverage,mutants
step lane_function    signoff_only build/signoff/ci_lane signoff/fps_lane.toml --only lock,design

# Lane flow through placement
step lane_place       make lane-place NUM_CORES="$cores"
step floorplan_check  make check-floorplan NUM_CORES="$cores"
step lane_early       signoff_only build/signoff/ci_lane_early signoff/fps_lane.toml \
                        --early build/fps_lane/results/asap7/fps_lane/base/3_place.odb

# Top level on its synthesized netlist
step top_synth        make top-synth NUM_CORES="$cores" TOP_LANE_VIEWS="$PWD/build/fps_lane/place_views.done"
step top_early        signoff_only build/signoff/ci_top_early signoff/fps_top.toml \
                        --early build/fps_top/results/asap7/fps_top/base/1_2_yosys.v

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
