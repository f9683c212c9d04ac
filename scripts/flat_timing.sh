#!/usr/bin/env bash
# Flat timing of chest in both modes at SS and FF, against each level's own figures
set -uo pipefail
cd "$(dirname "$0")/.."

inputs=build
out=build/flat_timing
bad_spef=0
jobs=${FLAT_JOBS:-4}
time_limit=${FLAT_TIME_LIMIT:-3600}
while [ $# -gt 0 ]; do
    case "$1" in
        --inputs) inputs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --bad-spef) bad_spef=1; shift ;;
        *) echo "usage: flat_timing.sh [--inputs DIR] [--out DIR] [--bad-spef]" >&2; exit 2 ;;
    esac
done
levels="lane denoiser chest"
sessions="func:SS func:FF shift:SS shift:FF"

fail() {
    echo "flat_timing: $*" >&2
    exit 1
}

# Inputs
missing=0
for level in $levels; do
    for file in final.v final.spef reports/final_timing.txt; do
        if [ ! -s "$inputs/$level/$file" ]; then
            echo "flat_timing: missing $inputs/$level/$file" >&2
            missing=1
        fi
    done
done
[ $missing = 0 ] || exit 1
command -v sta > /dev/null || fail "no sta on PATH"

# Bad input
# The lane's SPEF is cut after half of its nets, at a net boundary so that it still parses.
# The run must then stop on the lane instances' unannotated nets.
if [ $bad_spef = 1 ]; then
    bad=$out/bad_spef
    rm -rf "$bad"
    for level in $levels; do
        mkdir -p "$bad/$level/reports"
        ln -s "$(realpath "$inputs/$level/final.v")" "$bad/$level/final.v"
        ln -s "$(realpath "$inputs/$level/final.spef")" "$bad/$level/final.spef"
        ln -s "$(realpath "$inputs/$level/reports/final_timing.txt")" "$bad/$level/reports/final_timing.txt"
    done
    rm "$bad/lane/final.spef"
    nets=$(grep -c '^\*D_NET' "$inputs/lane/final.spef")
    awk -v keep=$((nets / 2)) '/^\*D_NET/ { if (++count > keep) exit } { print }' \
        "$inputs/lane/final.spef" > "$bad/lane/final.spef"
    echo "flat_timing: bad input, $bad/lane/final.spef keeps $((nets / 2)) of $nets nets"
    inputs=$bad
    out=$bad
fi
mkdir -p "$out"

# Sessions
# One corner a session, because with several corners loaded the clock latencies mix.
run_session() {
    local mode=${1%:*} corner=${1#*:}
    local name=$out/${mode}_$corner
    rm -f "$name.txt" "$name.status"
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_INPUTS=$inputs FLAT_RESULTS=$name.txt \
        timeout "$time_limit" sta -no_splash -exit scripts/flat_timing.tcl > "$name.log" 2>&1
    echo $? > "$name.status"
}
start=$(date +%s)
for session in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_session "$session" &
done
wait
echo "flat_timing: sessions done in $(( $(date +%s) - start )) s"

# Session results
failed=0
for session in $sessions; do
    name=$out/${session%:*}_${session#*:}
    status=$(cat "$name.status" 2> /dev/null || echo none)
    if [ "$status" = 124 ]; then
        echo "flat_timing: $session timed out after $time_limit s, see $name.log" >&2
        failed=1
    elif awk '$1 == "annotation" && ($4 != 0 || $5 != 0) { found = 1 } END { exit !found }' "$name.txt" 2> /dev/null; then
        awk '$1 == "annotation" { printf "flat_timing: %s annotates %s of %s nets, %s without and %s partly without parasitics\n", session, $2 + $6, $3, $4, $5 }
             $1 == "unannotated" { print "  " $2 }' session="$session" "$name.txt" >&2
        failed=1
    elif [ "$status" != 0 ] || grep -q '^Error' "$name.log"; then
        echo "flat_timing: $session failed (exit $status), see $name.log:" >&2
        grep -m 3 '^Error' "$name.log" >&2
        failed=1
    elif [ "$(tail -1 "$name.txt" 2> /dev/null)" != done ] || ! grep -q '^annotation ' "$name.txt"; then
        echo "flat_timing: $session wrote no complete results, see $name.log" >&2
        failed=1
    fi
done
[ $failed = 0 ] || exit 1

# Own figures
for level in $levels; do
    for session in $sessions; do
        awk -v mode=${session%:*} -v corner=${session#*:} '
            $1 == mode && $2 == corner && NF == 5 && $3 $4 $5 ~ /^[-0-9.eE+]+$/ { found = 1 }
            END { exit !found }' "$inputs/$level/reports/final_timing.txt" \
            || fail "$inputs/$level/reports/final_timing.txt has no line for $session"
    done
done

# Table
table=$out/flat_timing.txt
{
    echo "Flat timing of chest by scripts/flat_timing.sh, from $inputs/{lane,denoiser,chest}/final.v and final.spef"
    echo "Times in ps. The memories have a typical view only, so every figure is an estimate."
    echo "Own figures are each level's reports/final_timing.txt. The difference is flat minus own, so a negative"
    echo "difference is a loss in the flat run. The last column names the figures that are negative."
    echo
    echo "Parasitics"
    printf '%-6s %-6s %10s %10s %10s %12s %8s\n' mode corner total complete boundary unannotated partial
    for session in $sessions; do
        awk -v mode=${session%:*} -v corner=${session#*:} '$1 == "annotation" {
            printf "%-6s %-6s %10s %10s %10s %12s %8s\n", mode, corner, $3, $2, $6, $4, $5 }' \
            "$out/${session%:*}_${session#*:}.txt"
    done
    echo
    echo "Slack"
    printf '%-6s %-6s %-9s %-11s %9s %9s %11s %9s %9s %11s %9s %9s %11s %9s  %s\n' mode corner level instance \
        endpoints setup_wns setup_tns hold_wns own_wns own_tns own_hold diff_wns diff_tns diff_hold negative
    for session in $sessions; do
        mode=${session%:*}
        corner=${session#*:}
        awk -v mode=$mode -v corner=$corner '
            FILENAME != results {
                count = split(FILENAME, parts, "/")
                if ($1 == mode && $2 == corner) own[parts[count - 2]] = $3 " " $4 " " $5
                next
            }
            $1 == "slack" {
                name = $2
                kind = name == "all" ? "all" : name ~ /^u_lane/ ? "lane" : name == "u_denoiser" ? "denoiser" : "chest"
                split("- - -", mine)
                if (kind != "all") split(own[kind], mine)
                split("setup_wns setup_tns hold_wns own_wns own_tns own_hold", labels)
                values[1] = $4; values[2] = $5; values[3] = $6
                values[4] = mine[1]; values[5] = mine[2]; values[6] = mine[3]
                negative = ""
                for (i = 1; i <= 6; i++)
                    if (values[i] != "-" && values[i] + 0 < 0) negative = negative (negative == "" ? "" : ",") labels[i]
                for (i = 1; i <= 3; i++)
                    delta[i] = (values[i] == "-" || values[i + 3] == "-") ? "-" : sprintf("%.1f", values[i] - values[i + 3])
                printf "%-6s %-6s %-9s %-11s %9s %9s %11s %9s %9s %11s %9s %9s %11s %9s  %s\n", mode, corner, kind,
                    name == "all" ? "-" : name, $3, $4, $5, $6, mine[1], mine[2], mine[3], delta[1], delta[2], delta[3],
                    negative == "" ? "none" : negative
            }' results="$out/${mode}_$corner.txt" \
            "$inputs/lane/reports/final_timing.txt" "$inputs/denoiser/reports/final_timing.txt" \
            "$inputs/chest/reports/final_timing.txt" "$out/${mode}_$corner.txt"
    done
    echo
    echo "Clock arrival at the registers (entry: at the partition's clock pin; inside: mean less entry)"
    printf '%-6s %-6s %-9s %-11s %7s %8s %8s %8s %8s %8s %8s\n' mode corner clock instance sinks entry \
        min mean max skew inside
    for session in $sessions; do
        mode=${session%:*}
        corner=${session#*:}
        awk -v mode=$mode -v corner=$corner '
            function row(clock, name, sinks, entry, low, mean, high) {
                printf "%-6s %-6s %-9s %-11s %7s %8s %8s %8s %8s %8s %8s\n", mode, corner, clock, name, sinks, entry,
                    low, mean, high, low == "-" ? "-" : sprintf("%.1f", high - low),
                    entry == "-" || mean == "-" ? "-" : sprintf("%.1f", mean - entry)
            }
            $1 == "clock" {
                row($2, $3, $4, $5, $6, $7, $8)
                if ($4 > 0) {
                    if (!($2 in low) || $6 < low[$2]) low[$2] = $6
                    if (!($2 in high) || $8 > high[$2]) high[$2] = $8
                    if (!($2 in least) || $7 < least[$2]) least[$2] = $7
                    if (!($2 in most) || $7 > most[$2]) most[$2] = $7
                    sinks[$2] += $4
                }
                if (!($2 in seen)) { seen[$2] = 1; order[++clocks] = $2 }
            }
            END {
                for (i = 1; i <= clocks; i++) {
                    clock = order[i]
                    row(clock, "all", sinks[clock], "-", low[clock], "-", high[clock])
                    printf "%-6s %-6s %-9s %-11s %7s %8s %8s %8s %8s %8s %8s\n", mode, corner, clock, "mean_spread",
                        "-", "-", least[clock], "-", most[clock], sprintf("%.1f", most[clock] - least[clock]), "-"
                }
            }' "$out/${mode}_$corner.txt"
    done
} > "$table"

grep -q '^func   SS     ' "$table" || fail "no figures in $table"
cat "$table"
