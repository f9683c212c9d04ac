#!/usr/bin/env bash
# Flat timing of chest in both modes at SS and FF, against each level's own sign-off figures
set -uo pipefail
cd "$(dirname "$0")/.."

inputs=build/signoff
out=build/flat_timing
bad_spef=0
bad_boundary=0
jobs=${FLAT_JOBS:-3}
time_limit=${FLAT_TIME_LIMIT:-3600}
while [ $# -gt 0 ]; do
    case "$1" in
        --inputs) inputs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --bad-spef) bad_spef=1; shift ;;
        --bad-boundary) bad_boundary=1; shift ;;
        *) echo "usage: flat_timing.sh [--inputs SIGNOFF_DIR] [--out DIR] [--bad-spef | --bad-boundary]" >&2; exit 2 ;;
    esac
done
[ $((bad_spef + bad_boundary)) -le 1 ] || { echo "flat_timing: give --bad-spef or --bad-boundary, not both" >&2; exit 2; }
levels="lane denoiser chest"
corners="SS FF"
sessions="func:SS func:FF shift:SS shift:FF"

fail() {
    echo "flat_timing: $*" >&2
    exit 1
}

# Inputs
# Each level's sign-off folder gives its netlist, parasitics by corner and own timing.
missing=0
for level in $levels; do
    files="report.json layout/final.v"
    for corner in $corners; do
        files="$files parasitics/$corner.spef timing/func/$corner/sta.tsv timing/shift/$corner/sta.tsv"
    done
    for file in $files; do
        if [ ! -s "$inputs/$level/$file" ]; then
            echo "flat_timing: missing $inputs/$level/$file" >&2
            missing=1
        fi
    done
done
[ $missing = 0 ] || exit 1
command -v sta > /dev/null || fail "no sta on PATH"
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || fail "FLOW_HOME has no ASAP7 platform"

# Same layouts
# The top is built against the partitions' views, so a partition's sign-off run only counts
# when it read the same GDS as the top's run.
python3 - "$inputs" <<'EOF' || exit 1
import json, sys
inputs = sys.argv[1]
reports = {level: json.load(open(f"{inputs}/{level}/report.json")) for level in ("lane", "denoiser", "chest")}
top = reports["chest"]["inputs"]
failed = False
for level in ("lane", "denoiser"):
    gds = f"build/{level}/final.gds"
    own = reports[level]["inputs"].get(gds)
    if own is None or top.get(gds) != own:
        print(f"flat_timing: {inputs}/{level} was signed off on another {gds} than the top", file=sys.stderr)
        failed = True
sys.exit(failed)
EOF

# Bad inputs
# Each runs on a copy of the inputs with the SPEF of one level cut, and must stop on the
# nets that lost their parasitics. --bad-spef keeps the first half of the lane's nets, cut
# at a net boundary so that it still parses. --bad-boundary drops the denoiser's part of
# the est_grant[2] net, so that the joined net lacks its driver.
bad_copy() {
    local level=$1 bad=$2 filter=$3 name item corner spef
    rm -rf "$bad"
    for name in $levels; do
        mkdir -p "$bad/$name/parasitics"
        for item in report.json layout timing; do
            ln -s "$(realpath "$inputs/$name/$item")" "$bad/$name/$item"
        done
        for corner in $corners; do
            ln -s "$(realpath "$inputs/$name/parasitics/$corner.spef")" "$bad/$name/parasitics/$corner.spef"
        done
    done
    for corner in $corners; do
        spef=$inputs/$level/parasitics/$corner.spef
        rm "$bad/$level/parasitics/$corner.spef"
        $filter "$spef" > "$bad/$level/parasitics/$corner.spef"
        cmp -s "$spef" "$bad/$level/parasitics/$corner.spef" && fail "$filter left $spef unchanged"
    done
    inputs=$bad
    out=$bad
}
half_of_nets() {
    awk -v keep=$(( $(grep -c '^\*D_NET' "$1") / 2 )) '/^\*D_NET/ { if (++count > keep) exit } { print }' "$1"
}
without_est_grant() {
    awk '/^\*D_NET/ { inside = 1; block = ""; drop = 0 }
         inside {
             block = block $0 "\n"
             if (/^\*P est_grant\[2\] /) drop = 1
             if (/^\*END/) { if (!drop) printf "%s", block; inside = 0 }
             next
         }
         { print }' "$1"
}
if [ $bad_spef = 1 ]; then
    bad_copy lane "$out/bad_spef" half_of_nets
    echo "flat_timing: bad input, $out/lane/parasitics keeps half of each corner's nets"
elif [ $bad_boundary = 1 ]; then
    bad_copy denoiser "$out/bad_boundary" without_est_grant
    echo "flat_timing: bad input, $out/denoiser/parasitics has no net at the est_grant[2] port"
fi
mkdir -p "$out"

# Clock-gate views
# Run-time copies of the kit's sequential libraries without the condition on the clock
# gates' CLK to GCLK arc, as the sign-off runs read them. With the condition, OpenSTA passes
# no rising edge through a gate whose SE is held at 1, and shift mode loses the gated registers.
liberty=$out/liberty
mkdir -p "$liberty"
for corner in $corners; do
    for vt in LVT RVT SLVT; do
        name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        awk '!(/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/) { print }
             { previous = $0 }' "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" > "$liberty/$name"
        removed=$(( $(wc -l < "$FLOW_HOME/platforms/asap7/lib/NLDM/$name") - $(wc -l < "$liberty/$name") ))
        [ $removed = 10 ] || fail "$liberty/$name lost $removed lines, not the 10 clock-gate conditions"
    done
done

# Boundary nets
# The nets that cross partition pins, each joined from the top's part and every partition
# copy's part, one SPEF a corner
boundary=$out/boundary
mkdir -p "$boundary"
for corner in $corners; do
    python3 scripts/flat_spef.py --top "$inputs/chest/parasitics/$corner.spef" \
        --partition u_lane0="$inputs/lane/parasitics/$corner.spef" \
        --partition u_lane1="$inputs/lane/parasitics/$corner.spef" \
        --partition u_lane2="$inputs/lane/parasitics/$corner.spef" \
        --partition u_lane3="$inputs/lane/parasitics/$corner.spef" \
        --partition u_denoiser="$inputs/denoiser/parasitics/$corner.spef" \
        --out "$boundary/$corner.spef" > "$boundary/$corner.log" 2>&1 \
        || fail "no joined boundary nets for $corner, see $boundary/$corner.log"
    sed "s/^/flat_timing: $corner boundary, /" "$boundary/$corner.log"
done

# Sessions
# One corner a session, because with several corners loaded the clock latencies mix.
run_session() {
    local mode=${1%:*} corner=${1#*:}
    local name=$out/${mode}_$corner
    rm -f "$name.txt" "$name.status" "$name.paths"
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_INPUTS=$inputs FLAT_LIBERTY=$liberty FLAT_RESULTS=$name.txt \
        FLAT_BOUNDARY=$boundary/$corner.spef \
        timeout "$time_limit" sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$name.log" 2>&1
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
        awk '$1 == "annotation" { printf "flat_timing: %s annotates %s of %s nets, %s without and %s partly without parasitics (%s boundary nets)\n", session, $2, $3, $4, $5, $6 }
             $1 == "unannotated" { print "  " $2 ($3 == "" ? "" : " (" $3 " net)") }' session="$session" "$name.txt" >&2
        failed=1
    elif [ "$status" != 0 ] || grep -q '^Error' "$name.log"; then
        echo "flat_timing: $session failed (exit $status), see $name.log:" >&2
        grep -m 3 '^Error' "$name.log" >&2
        failed=1
    elif [ "$(tail -1 "$name.txt" 2> /dev/null)" != done ] || ! grep -q '^annotation ' "$name.txt" \
        || [ "$(grep -c '^partition ' "$name.txt")" != 5 ] || [ "$(grep -c '^reference ' "$name.txt")" != 2 ]; then
        echo "flat_timing: $session wrote no complete results, see $name.log" >&2
        failed=1
    fi
done
[ $failed = 0 ] || exit 1

# Own figures
# Worst setup and hold of each level's sign-off session, and the setup TNS over its endpoints
own=$out/own_figures.txt
for level in $levels; do
    for session in $sessions; do
        awk -v level=$level -v mode=${session%:*} -v corner=${session#*:} -F '\t' '
            $1 == "slack" && $2 == "max" { if (!($6 in worst) || $5 < worst[$6]) worst[$6] = $5 }
            $1 == "worst" { figure[$2] = $3 }
            END {
                if (!("max" in figure) || !("min" in figure)) exit 1
                for (end in worst) if (worst[end] < 0) total += worst[end]
                printf "%s %s %s %.1f %.1f %.1f\n", level, mode, corner, figure["max"] * 1000, total * 1000, figure["min"] * 1000
            }' "$inputs/$level/timing/${session%:*}/${session#*:}/sta.tsv" \
            || fail "$inputs/$level/timing/${session%:*}/${session#*:}/sta.tsv has no worst slack"
    done
done > "$own"

# Table
table=$out/flat_timing.txt
{
    echo "Flat timing of chest by scripts/flat_timing.sh, from $inputs/{lane,denoiser,chest}: layout/final.v and"
    echo "parasitics/CORNER.spef, with chest.sdc and each partition's own exceptions and case analysis"
    echo "Times in ps. The memories have a typical view only, so every figure is an estimate."
    echo "Own figures are each level's sign-off session (timing/MODE/CORNER/sta.tsv). The difference is flat minus"
    echo "own, so a negative difference is a loss in the flat run. The last column names the figures that are negative."
    echo
    echo "Parasitics (boundary: nets across a partition pin, read as joined from both levels' parts in boundary/CORNER.spef)"
    printf '%-6s %-6s %10s %10s %10s %12s %8s\n' mode corner total complete boundary unannotated partial
    for session in $sessions; do
        awk -v mode=${session%:*} -v corner=${session#*:} '$1 == "annotation" {
            printf "%-6s %-6s %10s %10s %10s %12s %8s\n", mode, corner, $3, $2, $6, $4, $5 }' \
            "$out/${session%:*}_${session#*:}.txt"
    done
    echo
    echo "Partition constraints read for each copy"
    printf '%-6s %-6s %-11s %-9s %10s %6s %8s\n' mode corner instance level exceptions case derates
    for session in $sessions; do
        awk -v mode=${session%:*} -v corner=${session#*:} '$1 == "partition" {
            printf "%-6s %-6s %-11s %-9s %10s %6s %8s\n", mode, corner, $2, $3, $4, $5, $6 }' \
            "$out/${session%:*}_${session#*:}.txt"
    done
    echo
    echo "Port budget reference (register nearest the mean arrival of the top's own registers)"
    printf '%-6s %-6s %-9s %-50s %s\n' mode corner clock flat same_as_signoff
    for session in $sessions; do
        mode=${session%:*}
        corner=${session#*:}
        awk -v mode=$mode -v corner=$corner '
            FILENAME != results { if ($1 == "nearest") { split($2, parts, ","); own[parts[1]] = substr($2, length(parts[1]) + 2) } next }
            $1 == "reference" { printf "%-6s %-6s %-9s %-50s %s\n", mode, corner, $2, $3, own[$2] == $3 ? "yes" : "no, " own[$2] }
        ' results="$out/${mode}_$corner.txt" FS='[ \t]' "$inputs/chest/timing/$mode/$corner/sta.tsv" "$out/${mode}_$corner.txt"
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
                if ($2 == mode && $3 == corner) own[$1] = $4 " " $5 " " $6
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
            }' results="$out/${mode}_$corner.txt" "$own" "$out/${mode}_$corner.txt"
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
    echo
    echo "Partition inputs that the top leaves undriven (held by the partitions' own case analysis above)"
    undriven=$(for session in $sessions; do awk '$1 == "undriven" { print $2 }' "$out/${session%:*}_${session#*:}.txt"; done | sort -u)
    echo "${undriven:-none}"
} > "$table"

grep -q '^func   SS     ' "$table" || fail "no figures in $table"
cat "$table"

# Design faults
# An undriven partition input is a fault of the top's netlist, so the run fails once the table
# is written, although the figures assume the pin held as in the partition's own run.
undriven=$(for session in $sessions; do awk '$1 == "undriven" { print $2 }' "$out/${session%:*}_${session#*:}.txt"; done | sort -u | wc -l)
[ "$undriven" = 0 ] || fail "$undriven partition inputs are undriven in the top's netlist"
