#!/usr/bin/env bash
# Checks run on every landing (make ci)
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=build/ci/results.txt
mkdir -p build/ci
rm -f build/ci/*.log "$results"

check() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "pass $name" >> "$results"
        echo "== $name: pass"
    else
        echo "FAIL $name" >> "$results"
        echo "== $name: FAIL"
    fi
}

# A check that must fail on its bad input
expect_failure() {
    local name=$1
    shift
    echo "== $name (expected to fail)"
    if "$@"; then
        echo "FAIL $name" >> "$results"
        echo "== $name: FAIL, the bad input passed"
    else
        echo "pass $name" >> "$results"
        echo "== $name: pass, the bad input was caught"
    fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL (exit 0) and fails otherwise
signoff_run() {
    local out=$1
    shift
    signoff run -j "$threads" --out "$out" "$@"
}

# Groups of checks run side by side, each with its own log. A group that stops before its
# last line leaves no done mark, and the run fails on it.
groups=()
start_group() {
    local group=$1
    groups+=("$group")
    ( "$group"; echo "done $group" >> "$results" ) > "build/ci/$group.log" 2>&1 &
}

# Function at the top, with its mutants (about as long as all the other groups together)
function_chest() {
    check signoff_function_chest signoff_run build/signoff/ci_chest signoff/chest.toml \
        --only lock,design,bench,coverage,mutants
}

# Reference model, four-state power-up and the late-change cell count (one or two threads each)
model_and_rtl() {
    check model_test python3 model/test_model.py
    expect_failure model_test_bad_twiddle python3 model/test_model.py --bad-twiddle
    check model_cases_current python3 model/make_cases.py --check

    # Four-state power-up from all X, and a clock gate without its reset enable that must fail
    check four_state_aligned scripts/four_state.sh --order aligned
    check four_state_together scripts/four_state.sh --order together
    expect_failure four_state_bad_gate scripts/four_state.sh --bad-gate

    # Cell count of a late change, on two small databases with seven changes between them
    check eco_cell_count make -f eco/rules.mk eco-cell-count
    expect_failure eco_cell_count_over_limit env BASE=build/eco_rtl/cell_changes/base.odb \
        REVISED=build/eco_rtl/cell_changes/revised.odb LIMIT=6 NAME=pair OUT=build/eco_rtl/cell_changes/eco_cells_6.txt \
        openroad -no_splash -threads 1 -exit eco/cell_changes.tcl
}

# Design rules of the partitions, synthesis of the top and the denoiser, and their
# constraints before routing
partitions_and_top() {
    check signoff_function_lane signoff_run build/signoff/ci_lane signoff/lane.toml --only lock,design
    check signoff_function_denoiser signoff_run build/signoff/ci_denoiser signoff/denoiser.toml --only lock,design
    check synth_chest make synth LEVEL=chest THREADS="$threads"
    check synth_denoiser make synth LEVEL=denoiser THREADS="$threads"
    check early_denoiser signoff_run build/signoff/ci_denoiser_early signoff/denoiser.toml --early build/denoiser/synth.v
    check early_chest signoff_run build/signoff/ci_chest_early signoff/chest.toml --early build/chest/synth.v
}

# The lane's flow through global placement, its constraints and taps, floorplan and scan
lane_flow() {
    check flow_lane make place LEVEL=lane THREADS="$threads"
    check early_lane signoff_run build/signoff/ci_lane_early signoff/lane.toml --early build/lane/place.odb
    check floorplan_lane env LEVEL=lane DB=build/lane/place.odb openroad -no_splash -exit scripts/check_floorplan.tcl
    expect_failure floorplan_lane_bad_input scripts/floorplan_bad_input.sh lane build/lane/place.odb

    # Scan shift through every chain of the placed lane, and a broken chain that must fail
    check netlist_lane env DB=build/lane/place.odb OUT=build/lane/place.v openroad -no_splash -exit scripts/write_netlist.tcl
    check scan_shift_lane scripts/scan_shift.sh lane build/lane/place.v
    expect_failure scan_shift_lane_broken scripts/scan_shift.sh lane --break-chain build/lane/place.v
}

start_group function_chest
start_group model_and_rtl
start_group partitions_and_top
start_group lane_flow
wait

for group in "${groups[@]}"; do
    cat "build/ci/$group.log"
    grep -qx "done $group" "$results" || echo "FAIL $group, stopped before its end" >> "$results"
done
grep "^FAIL" "$results" | sed 's/^FAIL /failed: /'
passed=$(grep -c "^pass" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
