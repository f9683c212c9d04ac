#!/usr/bin/env bash
# Full sign-off: every level from its sources to GDS and views, the sign-off command on each
# level, and the project's own scripts. Every step runs, and the summary lists what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread counts of the runs of record: a stage repeats exactly only at the same count.
partition_threads=${PARTITION_THREADS:-6}
top_threads=${TOP_THREADS:-12}
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "== $name: pass"
    else
        echo "== $name: FAIL"
        failures+=("$name")
    fi
}

# Partitions side by side, then the top
step build_lane make views LEVEL=lane THREADS=$partition_threads &
lane_job=$!
step build_denoiser make views LEVEL=denoiser THREADS=$partition_threads
wait $lane_job || failures+=("build_lane")
step build_chest make views LEVEL=chest THREADS=$top_threads

for level in lane denoiser chest; do
    step "signoff_$level" signoff run -j "$top_threads" signoff/$level.toml
done

step scan_shift_lane scripts/scan_shift.sh lane
step scan_shift_denoiser scripts/scan_shift.sh denoiser
step scan_shift_chest scripts/scan_shift.sh chest
step rtl_registers_chest scripts/rtl_registers.sh
step four_state_aligned scripts/four_state.sh --order aligned
step four_state_together scripts/four_state.sh --order together
step flat_timing scripts/flat_timing.sh
# The floorplan check reads the placed database: it counts fill as cells and does not
# read routed wires
for level in lane denoiser chest; do
    step "floorplan_check_$level" env LEVEL=$level DB=build/$level/place.odb \
        openroad -no_splash -exit scripts/check_floorplan.tcl
done

echo "== summary"
for level in lane denoiser chest; do
    grep -h "^SIGNOFF" build/signoff/$level/*.log 2>/dev/null | tail -1 | sed "s/^/$level: /"
done
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
echo "all steps passed"
