#!/usr/bin/env bash
# Checks run on every landing (make ci)
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL"
    fi
}

# A check that must fail on its bad input
expect_failure() {
    local name=$1
    shift
    echo "== $name (expected to fail)"
    if "$@"; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL, the bad input passed"
    else
        passed=$((passed + 1))
        echo "== $name: pass, the bad input was caught"
    fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL (exit 0) and fails otherwise
signoff_run() {
    local out=$1
    shift
    signoff run -j "$threads" --out "$out" "$@"
}

# Reference model
check model_test python3 model/test_model.py
expect_failure model_test_bad_twiddle python3 model/test_model.py --bad-twiddle
check model_cases_current python3 model/make_cases.py --check

# Function: lock, design rules and testbench at every level
# The top's run, with its mutants, takes about as long as all the other checks together, so
# it runs beside them and is reported when they have finished.
mkdir -p build/ci
rm -f build/ci/function_chest.status
( signoff_run build/signoff/ci_chest signoff/chest.toml --only lock,design,bench,coverage,mutants \
    > build/ci/function_chest.log 2>&1
  echo $? > build/ci/function_chest.status ) &
function_chest_job=$!
check signoff_function_lane signoff_run build/signoff/ci_lane signoff/lane.toml --only lock,design
check signoff_function_denoiser signoff_run build/signoff/ci_denoiser signoff/denoiser.toml --only lock,design

# Synthesis of every level, the lane's flow through global placement
check synth_chest make synth LEVEL=chest THREADS="$threads"
check synth_denoiser make synth LEVEL=denoiser THREADS="$threads"
check flow_lane make place LEVEL=lane THREADS="$threads"

# Constraints and taps before routing
check early_lane signoff_run build/signoff/ci_lane_early signoff/lane.toml --early build/lane/place.odb
check early_denoiser signoff_run build/signoff/ci_denoiser_early signoff/denoiser.toml --early build/denoiser/synth.v
check early_chest signoff_run build/signoff/ci_chest_early signoff/chest.toml --early build/chest/synth.v

# Floorplan and scan targets of the placed lane
check floorplan_lane env LEVEL=lane DB=build/lane/place.odb openroad -no_splash -exit scripts/check_floorplan.tcl
expect_failure floorplan_lane_bad_input scripts/floorplan_bad_input.sh lane build/lane/place.odb

# Scan shift through every chain of the placed lane, and a broken chain that must fail
check netlist_lane env DB=build/lane/place.odb OUT=build/lane/place.v openroad -no_splash -exit scripts/write_netlist.tcl
check scan_shift_lane scripts/scan_shift.sh lane build/lane/place.v
expect_failure scan_shift_lane_broken scripts/scan_shift.sh lane --break-chain build/lane/place.v

# Cell count of a late change, on two small databases with seven changes between them
check eco_cell_count make -f eco/rules.mk eco-cell-count
expect_failure eco_cell_count_over_limit env BASE=build/eco_rtl/cell_changes/base.odb \
    REVISED=build/eco_rtl/cell_changes/revised.odb LIMIT=6 NAME=pair OUT=build/eco_rtl/cell_changes/eco_cells_6.txt \
    openroad -no_splash -threads 1 -exit eco/cell_changes.tcl

# Four-state power-up from all X, and a clock gate without its reset enable that must fail
check four_state_aligned scripts/four_state.sh --order aligned
check four_state_together scripts/four_state.sh --order together
expect_failure four_state_bad_gate scripts/four_state.sh --bad-gate

# The top's function run, started above
function_chest() {
    cat build/ci/function_chest.log
    [ -s build/ci/function_chest.status ] && [ "$(cat build/ci/function_chest.status)" -eq 0 ]
}
wait "$function_chest_job"
check signoff_function_chest function_chest

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
