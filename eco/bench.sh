#!/usr/bin/env bash
# Top-level testbench on the patched RTL against cases the model writes with --rounding
# eco/bench.sh [--bad-input] [CASE]
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

trial=$root/build/eco_trial
bench=$trial/bench
tree=$trial/tree
case_name=short
for option in "$@"; do
    case $option in
        --bad-input) tree=$trial/base; bench=$trial/bench_bad ;;
        -*) echo "usage: eco/bench.sh [--bad-input] [CASE]" >&2; exit 2 ;;
        *) case_name=$option ;;
    esac
done
[ -d "$tree/rtl" ] || { echo "bench: $tree/rtl is missing, run eco/trial.sh first" >&2; exit 1; }
mkdir -p "$bench/tests/cases"

# The bench reads tests/cases/NAME from where it runs, so the rounded cases get a folder of their own.
python3 model/make_cases.py --rounding --out "$bench/tests/cases" "$case_name" > "$bench/cases.log"

# The bad input is the base RTL, which must fail on the rounded cases. The kit cells and
# memories come from eco/bench_models.sv.
cd "$bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module chest_tb \
    "$tree"/rtl/common/*.sv "$tree"/rtl/lane/*.sv "$tree"/rtl/denoiser/*.sv "$tree"/rtl/chest/*.sv \
    "$root/eco/bench_models.sv" "$root/tb/chest_tb.sv" > build.log 2>&1 || { tail -20 build.log; exit 1; }
timeout 600 obj_dir/Vchest_tb "+test=$case_name" +period_ns=0.941 > "run_$case_name.log" 2>&1 || true
tail -5 "run_$case_name.log"
[ "$(tail -n 1 "run_$case_name.log" | tr -d '\r')" = "BENCH PASS" ] || grep -qx 'BENCH PASS' "run_$case_name.log" || exit 1
! grep -qE 'BENCH FAIL|%Error|\$error' "run_$case_name.log"
