#!/usr/bin/env bash
# Trial of the rounding patch on the placed lane, in copies of the committed tree
# eco/trial.sh [--no-base] [--checkout] [--bad-patch]
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=/tmp

threads=3
trial=$root/build/eco_trial
patch_file=$root/eco/rounding.patch
record_logic_cells=43140
with_base=1
source_tree=commit
bad_patch=0
for option in "$@"; do
    case $option in
        --no-base) with_base=0 ;;
        --checkout) source_tree=checkout ;;
        --bad-patch) bad_patch=1 ;;
        *) echo "usage: eco/trial.sh [--no-base] [--checkout] [--bad-patch]" >&2; exit 2 ;;
    esac
done
mkdir -p "$trial"

# Tree copies
# By default every file comes from the last commit through git show, so edits in progress in
# the checkout (and untracked files, which the file lists' globs would pick up) stay out.
export_commit() {
    local path=$1 target=$2 entry
    if [ "${path: -1}" = / ]; then
        mkdir -p "$target/$path"
        git show "HEAD:$path" | tail -n +3 | while read -r entry; do
            export_commit "$path$entry" "$target"
        done
    else
        git show "HEAD:$path" > "$target/$path"
        case $path in *.sh) chmod +x "$target/$path" ;; esac
    fi
}

# The tree's own build folder stays, so a stage runs again only when its inputs changed.
make_tree() {
    local tree=$1 path
    mkdir -p "$tree"
    rm -rf "$tree/Makefile" "$tree/flow" "$tree/constraints" "$tree/rtl"
    for path in Makefile flow/ constraints/ rtl/; do
        if [ $source_tree = commit ]; then
            export_commit "$path" "$tree"
        else
            cp -r "$path" "$tree/"
        fi
    done
}

apply_patch() {
    local tree=$1 patch=$2 target
    # The change must stay inside the lane RTL
    for target in $(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch"); do
        case $target in
            b/rtl/lane/*) ;;
            *) echo "trial: the patch touches $target, outside rtl/lane" >&2; return 1 ;;
        esac
    done
    (cd "$tree" && patch -p1 --forward --batch < "$patch")
}

# A patch made for other RTL must stop the trial before any run. The bad patch expects a
# different truncation than the one in the file.
if [ $bad_patch = 1 ]; then
    sed 's/^-  assign z_i = zr_i\[16:1\];/-  assign z_i = zr_i[15:0];/' "$patch_file" > "$trial/bad.patch"
    make_tree "$trial/bad_tree"
    apply_patch "$trial/bad_tree" "$trial/bad.patch"
    echo "trial: the bad patch applied" >&2
    exit 1
fi

make_tree "$trial/tree"
apply_patch "$trial/tree" "$patch_file"
trees=(tree)
if [ $with_base = 1 ]; then
    make_tree "$trial/base"
    trees+=(base)
fi

# Synthesis, floorplan and placement
for name in "${trees[@]}"; do
    echo "trial: make place LEVEL=lane THREADS=$threads in $trial/$name"
    start=$(date +%s)
    if ! (cd "$trial/$name" && make place LEVEL=lane THREADS=$threads) > "$trial/${name}_place.log" 2>&1; then
        tail -20 "$trial/${name}_place.log"
        echo "trial: placement of $name failed" >&2
        exit 1
    fi
    echo "trial: $name placed in $(( $(date +%s) - start )) s"
done

# Timing of the rounding point at SS
for name in "${trees[@]}"; do
    (cd "$trial/$name" && DB=build/lane/place.odb REPORT="$trial/${name}_slack.txt" \
        openroad -no_splash -threads $threads -exit "$root/eco/slack.tcl") > "$trial/${name}_slack.log" 2>&1 \
        || { tail -20 "$trial/${name}_slack.log"; exit 1; }
done

# Rounding point mapped on its own, the size of an incremental change to the base netlist
point=$trial/rounding_cells
mkdir -p "$point"
sed -n '/^ *function automatic logic \[15:0\] round_saturate/,/^ *endfunction/p' \
    "$trial/tree/rtl/lane/lane_datapath.sv" > "$point/function.sv"
[ -s "$point/function.sv" ] || { echo "trial: no round_saturate in the patched RTL" >&2; exit 1; }
(cd "$trial/tree" && FUNCTION="$point/function.sv" OUT="$point/stat.txt" \
    yosys -q -c "$root/eco/rounding_cells.tcl") > "$point/yosys.log" 2>&1 \
    || { tail -20 "$point/yosys.log"; exit 1; }

# Summary
stat_value() {
    local value
    value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
    [ -n "$value" ] || { echo "trial: no $2 in $1" >&2; return 1; }
    echo "$value"
}

# Cells of each instance of the top, by the first part of the cell name
block_cells() {
    grep -E '^ +[A-Za-z0-9_]+ \\?[^ ]+ +\($' "$1/build/lane/synth.v" \
        | awk '{ name = $2; sub(/^\\/, "", name); split(name, part, "/"); count[part[1] ~ /^u_/ ? part[1] : "(top)"]++ }
               END { for (block in count) print block, count[block] }' | sort
}

summary=$trial/summary.txt
{
    patched=$(stat_value "$trial/tree/build/lane/synth_stat.txt" logic_cells)
    echo "logic cells, patched lane          $patched"
    if [ $with_base = 1 ]; then
        base=$(stat_value "$trial/base/build/lane/synth_stat.txt" logic_cells)
        echo "logic cells, base lane (same run)  $base"
    elif [ -f build/lane/synth_stat.txt ]; then
        base=$(stat_value build/lane/synth_stat.txt logic_cells)
        echo "logic cells, base (build/lane)     $base"
    else
        base=$record_logic_cells
        echo "logic cells, base (run record r06) $base"
    fi
    echo "logic cells added                  $((patched - base))"
    echo "rounding point mapped alone        $(awk '$2 == "cells" { print $1; exit }' "$point/stat.txt") cells"
    if [ $with_base = 1 ]; then
        echo
        echo "cells by block, base and patched, where they differ"
        join <(block_cells "$trial/base") <(block_cells "$trial/tree") | awk '$2 != $3 { printf "  %-24s %7d %7d %+5d\n", $1, $2, $3, $3 - $2 }'
    fi
    for name in "${trees[@]}"; do
        echo
        echo "== $name, $trial/$name/build/lane/reports/place_timing.rpt"
        grep -E '^(worst slack|tns)' "$trial/$name/build/lane/reports/place_timing.rpt"
        echo "== $name, eco/slack.tcl on $trial/$name/build/lane/place.odb"
        cat "$trial/${name}_slack.txt"
    done
} > "$summary"
cat "$summary"
