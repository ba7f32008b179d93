#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Sign-off runs of both levels and the ECO top, and the project's own checks
# ============================================================================
#
# signoff_all.sh [GROUP...]: runs the steps of each group named, in the
# order given, or of every group in the order below when none is named.
# Each group writes its tally to build/signoff_all/GROUP.result, and the
# group "summary" adds up the tallies of all five groups and fails when any
# step failed or any group left no tally. The Makefile runs the groups as
# targets, each once its databases are built, so that with make -j the
# sign-off of one level runs beside the flow of the next.
#
#   lane        lane sign-off and the checks that read only the lane or RTL
#   top         top sign-off and the checks that read both levels
#   sweep       IR over all 200 bump phases and the copies at its worst pins
#   eco1        the ECO top's sign-off and own checks
#   eco1_worst  the ECO top at the sweep's worst phase
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
log_dir=build/signoff_all
mkdir -p "$log_dir"
lane=build/fps_lane/results/asap7/fps_lane/base
top=build/fps_top/results/asap7/fps_top/base
all_groups="lane top eco1 sweep eco1_worst"
passed=0
failed=0
failed_steps=""

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s): $(tail -n 1 "$log_dir/$name.log")"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL $name ($((SECONDS - start)) s): $(tail -n 1 "$log_dir/$name.log")"
    fi
}

# A signoff run exits 0 with SIGNOFF OPEN, so the verdict line decides.
signoff_full() {
    local name="$1"
    shift
    signoff run "$@" -j "$cores" --out "build/signoff/$name" | tee "$log_dir/$name.verdict"
    grep -q "^SIGNOFF PASS" "$log_dir/$name.verdict"
}

# ============================================================================
# Lane
# ============================================================================

# The lane's sign-off, its own checks, and the checks that read the RTL
# alone
group_lane() {
    step fps_lane         signoff_full fps_lane signoff/fps_lane.toml
    step power_window     python3 scripts/macro_power.py --out build/power/macro -j "$cores"
    step scan_flush_lane  python3 scripts/scan/scan_flush.py "$lane/6_final.v" --top fps_lane
    step four_state_rtl   python3 scripts/scan/four_state.py
    step port_clock_skew  openroad -no_init -exit scripts/port_clock_skew.tcl
}

# ============================================================================
# Top
# ============================================================================

# Lane views against flat timing on lane boundary paths, with the
# corrections that the integration notes state for each corner
view_flat() {
    env VIEW_FLAT_CORNER="$1" VIEW_FLAT_DIRECTION="$2" VIEW_FLAT_OUT="build/own_checks/view_vs_flat_$2" \
        VIEW_FLAT_TOLERANCE_SETUP="$3" VIEW_FLAT_TOLERANCE_HOLD="$4" scripts/view_vs_flat.sh
}

# The top's sign-off and the checks that read both levels; the IR steps
# read the lane's sign-off run too
group_top() {
    step fps_top          signoff_full fps_top signoff/fps_top.toml
    step scan_flush_top   python3 scripts/scan/scan_flush.py "$top/6_final.v" "$lane/6_final.v" --top fps_top
    step four_state_gates python3 scripts/scan/four_state.py --netlist "$top/6_final.v" "$lane/6_final.v"
    step flat_timing      scripts/flat_timing.sh
    step physical         openroad -no_init -exit scripts/physical_checks.tcl
    step lane_clock_alignment openroad -no_init -exit scripts/lane_clock_alignment.tcl
    step view_flat_ss_out view_flat slow out 15 2
    step view_flat_ss_in  view_flat slow in 15 2
    step view_flat_ff_out view_flat fast out 12 8
    step view_flat_ff_in  view_flat fast in 12 8

    # IR at 1.25 times the power: maps of both levels, the scaled map
    # against a solve at that power, and each lane copy at the sign-off
    # phase
    step ir_maps          bash -c "python3 scripts/ir_map.py build/signoff/fps_lane --name fps_lane --out build/power/maps \
                            && python3 scripts/ir_map.py build/signoff/fps_top --name fps_top --out build/power/maps"
    step ir_scale_check   python3 scripts/ir_scale_check.py build/signoff/fps_top --net VDD --out build/power/scale_check
    step ir_copies        python3 scripts/ir_copies.py build/signoff/fps_top build/signoff/fps_lane --limit 3.0 --scale 1.25
}

# ============================================================================
# Phase sweep
# ============================================================================

# The sweep takes about an hour and a half on eight cores, followed by the
# copies at its worst pins.
group_sweep() {
    step ir_sweep         python3 scripts/ir_sweep.py signoff/fps_top.toml \
                            --straps "$top/2_4_floorplan_pdn.straps.json" --define bumps --block fps_lane \
                            --parallel "$cores" -j "$cores" --out build/power/sweep
    step ir_copies_sweep  python3 scripts/ir_copies.py build/signoff/fps_top build/signoff/fps_lane --limit 3.0 --scale 1.25 \
                            --sweep build/power/sweep
}

# ============================================================================
# ECO 1 on the released top
# ============================================================================

# The ECO's own sign-off configuration, then the own checks on its netlist
# and database: the patched RTL for the four-state reset, the ECO top with
# the released lanes elsewhere, and IR at the sign-off phase (its sign-off
# run) and at the worst phase of the release sweep. The top's port-register
# skew is judged by the sign-off run's clocks check; the own skew check is
# the lane's, which the ECO does not change.
eco=build/eco1
eco_results="$eco/results/asap7/fps_top/base"

group_eco1() {
    step fps_top_eco1          signoff_full fps_top_eco1 signoff/fps_top_eco1.toml
    step eco1_scan_flush       python3 scripts/scan/scan_flush.py "$eco_results/6_final.v" "$lane/6_final.v" --top fps_top \
                                 --out build/scan_check/scan_flush_eco1
    step eco1_four_state_rtl   python3 scripts/scan/four_state.py --replace "$eco"/tree/rtl/top/fps_loader.sv \
                                 "$eco"/tree/rtl/top/fps_sequencer.sv "$eco"/tree/rtl/top/fps_top.sv \
                                 --out build/scan_check/four_state_eco1_rtl
    step eco1_four_state_gates python3 scripts/scan/four_state.py --netlist "$eco_results/6_final.v" "$lane/6_final.v" \
                                 --out build/scan_check/four_state_eco1_gates
    step eco1_flat_timing      env FLAT_TOP_NETLIST="$eco_results/6_final.v" FLAT_TOP_SPEF="$eco_results/6_final.spef" \
                                 FLAT_OUT=build/own_checks/flat_eco1 scripts/flat_timing.sh
    step eco1_physical         env PHYSICAL_TOP_ODB="$eco_results/6_final.odb" \
                                 openroad -no_init -exit scripts/physical_checks.tcl
    step eco1_lane_clock_alignment env ALIGN_ODB="$eco_results/6_final.odb" ALIGN_SPEF="$eco_results/6_final.spef" \
                                 openroad -no_init -exit scripts/lane_clock_alignment.tcl
    step eco1_ir_copies        python3 scripts/ir_copies.py build/signoff/fps_top_eco1 build/signoff/fps_lane \
                                 --limit 3.0 --scale 1.25
}

worst_phase() {
    sed -n 's/^worst phase: phase_x\([0-9]*\)_y\([0-9]*\)_\(vdd\|vss\), .*/\1 \2 \3/p' build/power/sweep/summary.txt \
        | awk '{ printf "%d %d %s\n", $1, $2, toupper($3) }'
}
eco_worst_phase() {
    local phase
    phase="$(worst_phase)"
    if [ -z "$phase" ]; then
        echo "no worst phase in build/power/sweep/summary.txt"
        return 1
    fi
    echo "worst phase of the release sweep: $phase"
    # shellcheck disable=SC2086
    python3 scripts/ir_sweep.py signoff/fps_top_eco1.toml \
        --straps "$top/2_4_floorplan_pdn.straps.json" --phase $phase --define bumps --block fps_lane \
        --parallel 1 -j "$cores" --out build/power/eco1_worst
}

# The ECO top at the worst phase of the release sweep
group_eco1_worst() {
    step eco1_ir_worst_phase   eco_worst_phase
    step eco1_ir_copies_worst  python3 scripts/ir_copies.py build/signoff/fps_top_eco1 build/signoff/fps_lane \
                                 --limit 3.0 --scale 1.25 --sweep build/power/eco1_worst
}

# ============================================================================
# Tallies
# ============================================================================

# Adds up the tallies of every group; a group without one failed to run.
summary() {
    local group result total_passed=0 total_failed=0 missing=""
    local all_failed=""
    for group in $all_groups; do
        result="$log_dir/$group.result"
        if [ ! -s "$result" ]; then
            missing="$missing $group"
            continue
        fi
        read -r p f steps < "$result"
        total_passed=$((total_passed + p))
        total_failed=$((total_failed + f))
        all_failed="$all_failed${steps:+ $steps}"
    done
    if [ -n "$missing" ]; then
        echo "no tally from group(s):$missing"
    fi
    echo "$total_passed passed, $total_failed failed${all_failed:+:$all_failed}"
    [ "$total_failed" -eq 0 ] && [ -z "$missing" ]
}

groups="${*:-$all_groups}"
for group in $groups; do
    case "$group" in
        summary)
            continue ;;
        lane|top|sweep|eco1|eco1_worst)
            rm -f "$log_dir/$group.result" ;;
        *)
            echo "unknown group: $group"
            exit 2 ;;
    esac
done
status=0
for group in $groups; do
    if [ "$group" = summary ]; then
        summary || status=1
        continue
    fi
    passed=0
    failed=0
    failed_steps=""
    "group_$group"
    echo "$passed $failed${failed_steps}" > "$log_dir/$group.result"
    echo "$group: $passed passed, $failed failed${failed_steps:+:$failed_steps}"
    [ "$failed" -eq 0 ] || status=1
done
if [ $# -eq 0 ]; then
    summary || status=1
fi
exit "$status"
