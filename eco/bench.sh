#!/usr/bin/env bash
# Top-level testbench on the patched RTL of one revision
# eco/bench.sh [--bad-input | --mutant NAME] base|rounding|flag|flag_base [TEST...]
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=/tmp
trap 'echo "bench: stopped by an error" >&2; exit 2' ERR
jobs=${JOBS:-2}

usage() {
    echo "usage: eco/bench.sh [--bad-input | --mutant NAME] base|rounding|flag|flag_base [TEST...]" >&2
    exit 2
}
bad_input=0
mutant=""
case "${1:-}" in
    --bad-input) bad_input=1; shift ;;
    --mutant) mutant=${2:-}; shift 2 || usage ;;
    -*) usage ;;
esac
[ $# -ge 1 ] || usage
revision=$1
shift

base_tests=(workload stalls settings short fullscale lowsnr mismatch core_reset ring_reset reset_min registers)
case $revision in
    base) own_tests=(); rounded=0; options="" ;;
    rounding) own_tests=(rounding); rounded=1; options="" ;;
    flag) own_tests=(rounding flag); rounded=1; options=+convergence ;;
    flag_base) own_tests=(flag); rounded=0; options=+convergence ;;
    *) usage ;;
esac

# The bad input is the base RTL, which must fail the revision's own tests
work=$root/build/eco_rtl
tree=$work/$revision
bench=$work/bench/$revision
if [ $bad_input = 1 ] && [ $revision = base ]; then
    echo "bench: the base is the bad input of the others" >&2
    exit 2
elif [ $bad_input = 1 ]; then
    tree=$work/base
    bench=$work/bench/${revision}_bad
    eco/apply.sh base "$tree" > /dev/null || exit 2
elif [ -n "$mutant" ]; then
    tree=$work/mutant/$mutant
    bench=$work/bench/${revision}_$mutant
    eco/apply.sh "$revision" "$tree" > /dev/null || exit 2
else
    eco/apply.sh "$revision" "$tree" > /dev/null || exit 2
fi

# Mutants are small faults in the revision's own logic, each of which its tests must catch
case $mutant in
    "") ;;
    half_away) file=lane_datapath.sv
        edit='s/return product\[16:1\] + {15.d0, product\[0\]};/return product[16:1] + {15'"'"'d0, product[0] \& ~product[18]};/' ;;
    greater_equal) file=lane_datapath.sv
        edit='s/{1.b0, ~convergence_threshold} + /{1'"'"'b0, ~convergence_threshold} + 9'"'"'d1 + /' ;;
    every_pass) file=lane_datapath.sv; edit='s/cordic_valid & final_pass & exceeds/cordic_valid \& exceeds/' ;;
    not_sticky) file=lane_datapath.sv
        edit='s/end else if (convergence_clear) begin/end else if (convergence_clear | resource_init) begin/' ;;
    no_clear) file=lane_settings.sv; edit='s/reg_write & (reg_addr == 8.h3F) & reg_wdata\[0\]/1'"'"'b0/' ;;
    no_mask) file=lane_settings.sv; edit='s/{7.d0, flag & ~clear_busy}/{7'"'"'d0, flag}/' ;;
    *) echo "bench: unknown mutant $mutant" >&2; exit 2 ;;
esac
if [ -n "$mutant" ]; then
    cp "$tree/rtl/lane/$file" "$tree/$file.orig"
    sed -i "$edit" "$tree/rtl/lane/$file"
    if cmp -s "$tree/rtl/lane/$file" "$tree/$file.orig"; then
        echo "bench: mutant $mutant changed nothing in $file" >&2
        exit 2
    fi
    diff "$tree/$file.orig" "$tree/rtl/lane/$file" || true
fi

if [ $# -gt 0 ]; then
    tests=("$@")
elif [ $bad_input = 1 ] || [ -n "$mutant" ]; then
    tests=("${own_tests[@]}")
else
    tests=(${own_tests[@]+"${own_tests[@]}"} "${base_tests[@]}")
fi

case_of() {
    case $1 in
        workload | settings | core_reset | ring_reset | reset_min) echo workload ;;
        registers) ;;
        *) echo "$1" ;;
    esac
}

# Cases
# The bench reads tests/cases/NAME from where it runs. The committed cases serve where their
# rounding matches the revision, and the model writes the others into the bench folder.
rm -rf "$bench/tests"
mkdir -p "$bench/tests/cases"
python3 model/make_cases.py --check rounding flag > "$bench/cases_check.log" \
    || { cat "$bench/cases_check.log"; echo "bench: tests/cases is out of date" >&2; exit 2; }
needed=$(for name in "${tests[@]}"; do case_of "$name"; done | sort -u)
generate=()
for name in $needed; do
    if [ $rounded = 1 ] && [ "$name" != rounding ] && [ "$name" != flag ]; then
        generate+=("$name")
    elif [ $rounded = 0 ] && { [ "$name" = rounding ] || [ "$name" = flag ]; }; then
        generate+=("$name")
    else
        cp -r "tests/cases/$name" "$bench/tests/cases/"
    fi
done
if [ ${#generate[@]} -gt 0 ]; then
    mode=--truncation
    [ $rounded = 1 ] && mode=--rounding
    python3 model/make_cases.py $mode --out "$bench/tests/cases" "${generate[@]}" > "$bench/cases.log"
fi

# The kit cells and memories come from bench_models.sv. Where the revision rounds, the rounding
# monitor is bound into every lane datapath.
monitor=()
[ $rounded = 1 ] && monitor=("$root/eco/rounding_monitor.sv")
cd "$bench"
echo "bench: $revision, RTL from $tree, cases written with ${mode:-the committed files}"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module chest_tb \
    "$tree"/rtl/common/*.sv "$tree"/rtl/lane/*.sv "$tree"/rtl/denoiser/*.sv "$tree"/rtl/chest/*.sv \
    "$root/eco/bench_models.sv" "${monitor[@]}" "$root/tb/chest_tb.sv" \
    > build.log 2>&1 || { tail -20 build.log; echo "bench: build failed" >&2; exit 2; }

seed_of() {
    case $1 in
        stalls) echo +seed=3 ;;
        settings) echo +seed=5 ;;
        core_reset) echo +seed=7 ;;
        ring_reset) echo +seed=11 ;;
        reset_min) echo +seed=13 ;;
        flag) echo +seed=17 ;;
    esac
}

# Rails and halves summed over the four lanes
coverage() {
    awk 'BEGIN { split("4 5 6 7 9 10 12", field) }
         /^ROUNDING .* rails/ { for (i = 0; i < 7; i++) total[i] += $(field[i + 1]) }
         END { printf "rails %d %d %d %d halves %d %d errors %d\n", total[0], total[1], total[2],
               total[3], total[4], total[5], total[6] }' "$1"
}

failed=0
: > summary.txt
for name in "${tests[@]}"; do
    log=run_$name.log
    start=$(date +%s)
    timeout 1800 obj_dir/Vchest_tb "+test=$name" $(seed_of "$name") $options > "$log" 2>&1 || true
    result=FAIL
    if grep -qx 'BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|ROUNDING ERROR' "$log"; then
        result=PASS
    fi
    figures=""
    [ $rounded = 1 ] && figures=$(coverage "$log")

    # The rounding case must reach both rails of I and Q and both signs of halves
    if [ "$name" = rounding ] && [ $result = PASS ]; then
        echo "$figures" | awk '{ for (i = 2; i <= 5; i++) if ($i == 0) bad = 1
                                 if ($7 == 0 || $8 == 0 || $10 != 0) bad = 1
                                 exit bad }' || result=FAIL
    fi
    [ $result = PASS ] || failed=1
    printf '%-11s %s  %4d s  %s\n' "$name" "$result" $(( $(date +%s) - start )) "$figures" | tee -a summary.txt
done
exit $failed
