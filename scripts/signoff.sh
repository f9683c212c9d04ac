#!/usr/bin/env bash
# Full sign-off: every level, both lane revisions and their tops to GDS and views, the sign-off
# command on each, and the project's own scripts. Every step runs, and the summary lists what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread counts of the runs of record: a stage repeats exactly only at the same count.
partition_threads=${PARTITION_THREADS:-6}
top_threads=${TOP_THREADS:-8}
rounding_threads=3
flag_threads=2
failures=()

# A failed step also returns 1, because a step run in the background adds to its own copy of
# the failures list.
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "== $name: pass"
    else
        echo "== $name: FAIL"
        failures+=("$name")
        return 1
    fi
}

# The verdict line goes to the console only, and a run empties its own folder first, so the
# console is kept beside that folder in build/signoff/NAME.log. An OPEN or PARTIAL verdict
# also exits 0, so only the PASS line passes the step.
signoff_jobs=${SIGNOFF_JOBS:-8}
signoff_run() {
    local name=$1
    mkdir -p build/signoff
    signoff run -j "$signoff_jobs" signoff/$name.toml | tee build/signoff/$name.log || return 1
    grep -q "^SIGNOFF PASS" build/signoff/$name.log
}

# Partitions side by side, then the top
step build_lane make views LEVEL=lane THREADS=$partition_threads &
lane_job=$!
step build_denoiser make views LEVEL=denoiser THREADS=$partition_threads
wait $lane_job || failures+=("build_lane")
step build_chest make views LEVEL=chest THREADS=$top_threads

# Sign-off of the base levels
for level in lane denoiser chest; do
    step "signoff_$level" signoff_run $level
done

# Lane revisions and their tops
# ECO_LAYOUT_THREADS is part of every ECO stage's command, so it is passed even where it
# equals the default, to avoid picking up another count from the environment.
step build_lane_rounding make -f eco/rules.mk eco-layout-rounding ECO_LAYOUT_THREADS=$rounding_threads
step build_lane_flag make -f eco/rules.mk eco-layout-flag ECO_LAYOUT_THREADS=$flag_threads
step build_chest_rounding make -f eco/rules.mk eco-chest-rounding ECO_LAYOUT_THREADS=$rounding_threads
step build_chest_flag make -f eco/rules.mk eco-chest-flag ECO_LAYOUT_THREADS=$flag_threads

# A top's levels check reads its lane's run, so the lanes go first
for revision in lane_rounding lane_flag chest_rounding chest_flag; do
    step "signoff_$revision" signoff_run $revision
done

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
# The floorplan check reads the placed database: it counts fill as cells and does not
# read routed wires
for level in lane denoiser chest; do
    step "floorplan_check_$level" env LEVEL=$level DB=build/$level/place.odb \
        openroad -no_splash -exit scripts/check_floorplan.tcl
done

echo "== summary"
for name in lane denoiser chest lane_rounding lane_flag chest_rounding chest_flag; do
    verdict=$(grep -h "^SIGNOFF" build/signoff/$name.log 2>/dev/null | tail -1)
    echo "$name: ${verdict:-no SIGNOFF line in build/signoff/$name.log}"
done
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
echo "all steps passed"
