#!/usr/bin/env bash
# Hand-off views of one variant, from the levels' final databases
# usage: scripts/handoff.sh [--out DIR] [--levels "lane denoiser chest"] base|rounding|flag|flag_base
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/handoff.sh [--out DIR] [--levels \"lane denoiser chest\"] base|rounding|flag|flag_base" >&2
    exit 2
}
out=
levels="lane denoiser chest"
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=${2:?}; shift 2 ;;
        --levels) levels=${2:?}; shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -eq 1 ] || usage
variant=$1
out=${out:-build/handoff/$variant}
logs=${out%/}_logs

# Source of each level. The late changes touch the lane only, so a revision shares the base
# denoiser and has a lane and a top of its own.
case $variant in
    base) suffix= ;;
    rounding | flag | flag_base) suffix=_$variant ;;
    *) usage ;;
esac
declare -A source config
for level in $levels; do
    case $level in
        lane | chest) source[$level]=build/$level$suffix; config[$level]=signoff/$level$suffix.toml ;;
        denoiser) source[$level]=build/denoiser; config[$level]=signoff/denoiser.toml ;;
        *) echo "handoff: unknown level $level" >&2; exit 2 ;;
    esac
done
if [[ " $levels " == *" chest "* ]] && ! [[ " $levels " == *" lane "* && " $levels " == *" denoiser "* ]]; then
    echo "handoff: the top's views read the partitions' views of the same hand-off, so chest needs lane and denoiser" >&2
    exit 2
fi

# Inputs
inputs=()
for level in $levels; do
    build_dir=${source[$level]}
    if [ ! -f "$build_dir/final.odb" ]; then
        echo "handoff: variant $variant has no database for $level ($build_dir/final.odb is missing)" >&2
        exit 1
    fi
    inputs+=("$build_dir/final.odb" "$build_dir/final.gds" "$build_dir/final.v" "$build_dir/final.spef")
    # A revised level is handed off only with its ECO's cell count, which passed the limit
    if [ "$level" != denoiser ] && [ -n "$suffix" ]; then
        inputs+=("$build_dir/reports/eco_cells.txt")
    fi
    if [ "$level" != chest ]; then
        inputs+=("$build_dir/views/$level.lef")
        for corner in SS TT FF; do
            inputs+=("$build_dir/views/${level}_$corner.lib")
        done
    fi
done
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "handoff: $file is missing, so variant $variant cannot be handed off" >&2
        exit 1
    fi
done
python3 scripts/handoff_check.py "${inputs[@]}"

# Constraints of each mode, as the level's sign-off configuration reads them, so that the
# flagged lane keeps the bounds of its crossings
declare -A sdc
for level in $levels; do
    for mode in func shift; do
        sdc[$level.$mode]=$(python3 scripts/handoff_sdc.py "${config[$level]}" $mode | tr '\n' ' ') || {
            echo "handoff: no constraints for $level in mode $mode, so variant $variant cannot be handed off" >&2
            exit 1
        }
    done
done

# Copies of the flow's views
rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"
copies=()
copy() {
    cp "$1" "$2"
    copies+=("$1" "$2")
}
for level in $levels; do
    build_dir=${source[$level]}
    mkdir -p "$out/$level"
    copy "$build_dir/final.gds" "$out/$level/$level.gds"
    copy "$build_dir/final.v" "$out/$level/$level.v"
    copy "$build_dir/final.spef" "$out/$level/$level.spef"
    if [ "$level" != chest ]; then
        copy "$build_dir/views/$level.lef" "$out/$level/$level.lef"
        for corner in SS TT FF; do
            copy "$build_dir/views/${level}_$corner.lib" "$out/$level/${level}_$corner.lib"
        done
    fi
done

# Views written here, one OpenROAD session each
view() {
    local level=$1 name=$2
    shift 2
    if ! env LEVEL="$level" SOURCE="${source[$level]}" OUT="$out/$level" "$@" \
        openroad -no_splash -threads 1 -exit scripts/handoff_views.tcl > "$logs/${level}_$name.log" 2>&1; then
        tail -20 "$logs/${level}_$name.log" >&2
        echo "handoff: $level $name failed, see $logs/${level}_$name.log" >&2
        exit 1
    fi
    echo "handoff: $level $name written"
}
for level in $levels; do
    if [ "$level" = chest ]; then
        view chest lef VIEW=lef
        for corner in SS TT FF; do
            view chest "lib_$corner" VIEW=lib CORNER=$corner SIGNOFF_MODE=func SDC="${sdc[chest.func]}"
        done
    fi
    for mode in func shift; do
        view "$level" "sdc_$mode" VIEW=sdc SIGNOFF_MODE=$mode SDC="${sdc[$level.$mode]}"
    done
done

# Every view present, and the sources unchanged while they were read
for level in $levels; do
    for file in $level.gds $level.lef ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib $level.v $level.spef \
        ${level}_func.sdc ${level}_shift.sdc; do
        if [ ! -s "$out/$level/$file" ]; then
            echo "handoff: $out/$level/$file was not written" >&2
            exit 1
        fi
    done
done
for ((index = 0; index < ${#copies[@]}; index += 2)); do
    if ! cmp -s "${copies[index]}" "${copies[index + 1]}"; then
        echo "handoff: ${copies[index]} changed while it was copied" >&2
        exit 1
    fi
done
python3 scripts/handoff_check.py "${inputs[@]}"

arguments=()
for level in $levels; do
    arguments+=("$level=${source[$level]}")
    for mode in func shift; do
        arguments+=("$level.$mode=${sdc[$level.$mode]% }")
    done
done
python3 scripts/handoff_manifest.py "$out" "$variant" "${arguments[@]}"
