#!/usr/bin/env bash
# Full sign-off: every level, both lane revisions and their tops to GDS and views, the sign-off
# command on each, and the project's own scripts. Every step runs, and the summary lists what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread counts of the runs of record: a stage repeats exactly only at the same count.
partition_threads=${PARTITION_THREADS:-6}
top_threads=${TOP_THREADS:-12}
rounding_threads=3
flag_threads=4

# Steps run side by side in the background, so each one keeps its console in build/signoff/steps
# and a failed step adds its name to a file rather than to a shell variable.
mkdir -p build/signoff/steps
failed_steps=build/signoff/failed_steps.txt
: > "$failed_steps"

step() {
    local name=$1
    shift
    echo "$(date -u +%H:%M) start $name"
    if "$@" > build/signoff/steps/$name.log 2>&1; then
        echo "$(date -u +%H:%M) pass  $name"
    else
        echo "$(date -u +%H:%M) FAIL  $name (build/signoff/steps/$name.log)"
        echo "$name" >> "$failed_steps"
        return 1
    fi
}

# The verdict line goes to the console only, and a run empties its own folder first, so the
# console is kept beside that folder in build/signoff/NAME.log. An OPEN or PARTIAL verdict
# also exits 0, so only the PASS line passes the step. Runs beside a build take fewer jobs,
# to keep the machine within its cores. SIGNOFF_RELEASE=1 adds the release bars to every run.
signoff_run() {
    local name=$1
    local jobs=$2
    signoff run -j "$jobs" ${SIGNOFF_RELEASE:+--release} signoff/$name.toml | tee build/signoff/$name.log || return 1
    grep -q "^SIGNOFF PASS" build/signoff/$name.log
}

# Partitions side by side
# The denoiser's sign-off runs while the lane is still building.
step build_lane make views LEVEL=lane THREADS=$partition_threads &
lane_job=$!
{ step build_denoiser make views LEVEL=denoiser THREADS=$partition_threads \
    && step signoff_denoiser signoff_run denoiser 3; } &
denoiser_job=$!
wait $lane_job
wait $denoiser_job

# Top, the lane's sign-off and the lane revisions side by side
# ECO_LAYOUT_THREADS is part of every ECO stage's command, so it is passed even where it
# equals the default, to avoid picking up another count from the environment.
step build_chest make views LEVEL=chest THREADS=$top_threads &
chest_job=$!
{ step signoff_lane signoff_run lane 4; } &
lane_signoff_job=$!
{ step build_lane_rounding make -f eco/rules.mk eco-layout-rounding ECO_LAYOUT_THREADS=$rounding_threads \
    && step build_lane_flag make -f eco/rules.mk eco-layout-flag ECO_LAYOUT_THREADS=$flag_threads; } &
revisions_job=$!
wait $lane_signoff_job
wait $revisions_job
step signoff_lane_rounding signoff_run lane_rounding 4
step signoff_lane_flag signoff_run lane_flag 4
wait $chest_job

# Tops of the revisions
# A top's levels check reads its lanes' runs, so the lanes are signed off first.
step build_chest_rounding make -f eco/rules.mk eco-chest-rounding ECO_LAYOUT_THREADS=$rounding_threads &
chest_rounding_job=$!
step build_chest_flag make -f eco/rules.mk eco-chest-flag ECO_LAYOUT_THREADS=$flag_threads
wait $chest_rounding_job

# Sign-off of the three tops side by side
for name in chest chest_rounding chest_flag; do
    step "signoff_$name" signoff_run $name 5 &
done
wait

# The chain check takes the level from the name of the chain file's folder, so the flagged
# lane's order file is linked into a folder named lane.
scan_shift_lane_flag() {
    mkdir -p build/lane_flag/chains/lane \
        && ln -sf ../../scan_chains.txt build/lane_flag/chains/lane/scan_chains.txt \
        && scripts/scan_shift.sh lane --chain-root build/lane_flag/chains --out build/lane_flag/scan_shift \
            build/lane_flag/final.v
}

# Project's own checks
step scan_shift_lane scripts/scan_shift.sh lane
step scan_shift_denoiser scripts/scan_shift.sh denoiser
step scan_shift_chest scripts/scan_shift.sh chest
step scan_shift_lane_flag scan_shift_lane_flag
step rtl_registers_chest scripts/rtl_registers.sh
step four_state_aligned scripts/four_state.sh --order aligned
step four_state_together scripts/four_state.sh --order together
step flat_timing scripts/flat_timing.sh
# Floorplan check, placed and routed
# The utilization target holds at the routed stage, so each level and lane revision is also
# checked on its final database. Fill and decap stay out of the cell area at every stage. The
# variant tops are copies of the base top's database and are not checked again.
for level in lane denoiser chest; do
    step "floorplan_check_$level" env LEVEL=$level DB=build/$level/place.odb \
        openroad -no_splash -exit scripts/check_floorplan.tcl
done

# The script takes the stage from the database and applies the routed window only where it
# finds wires, so a final database that it reads as placed fails the step too.
floorplan_routed() {
    local level=$1 database=$2 output status=0
    output=$(env LEVEL=$level DB=$database openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1) || status=1
    echo "$output"
    if ! grep -q "^level $level, routed database " <<< "$output"; then
        echo "floorplan_routed: $database was not read as a routed database"
        status=1
    fi
    return $status
}
for build in lane denoiser chest lane_rounding lane_flag; do
    step "floorplan_routed_$build" floorplan_routed ${build%%_*} build/$build/final.odb
done

echo "== summary"
for name in lane denoiser chest lane_rounding lane_flag chest_rounding chest_flag; do
    verdict=$(grep -h "^SIGNOFF" build/signoff/$name.log 2>/dev/null | tail -1)
    echo "$name: ${verdict:-no SIGNOFF line in build/signoff/$name.log}"
done
if [ -s "$failed_steps" ]; then
    echo "failed: $(tr '\n' ' ' < "$failed_steps")"
    exit 1
fi
echo "all steps passed"
