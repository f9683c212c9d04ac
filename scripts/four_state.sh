#!/usr/bin/env bash
# Four-state power-up of chest from all X: scripts/four_state.sh [--bad-gate] [--order aligned|together]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

bad_gate=0
order=aligned
while [ $# -gt 0 ]; do
    case $1 in
        --bad-gate) bad_gate=1 ;;
        --order) order=${2:-}; shift ;;
        *) echo "FAIL: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done
case $order in
    aligned) order_arg=+aligned ;;
    together) order_arg= ;;
    *) echo "FAIL: order must be aligned or together" >&2; exit 2 ;;
esac

for tool in yosys iverilog vvp python3 taskset timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

variant=$([ $bad_gate -eq 1 ] && echo bad_gate || echo rtl)
out=build/four_state/${variant}_$order
rm -rf "$out"
mkdir -p "$out"

# Clock gate
# The bad copy drops the reset term from the gate enable, so gated registers miss their reset.
gate=rtl/common/clock_gate.sv
if [ $bad_gate -eq 1 ]; then
    gate=$out/clock_gate.sv
    sed 's/\.ENA (enable | reset)/.ENA (enable)/' rtl/common/clock_gate.sv > "$gate"
    if cmp -s rtl/common/clock_gate.sv "$gate"; then
        echo "FAIL: the gate enable in rtl/common/clock_gate.sv did not match, no bad copy made" >&2
        exit 1
    fi
fi

# Yosys runs one after the other and on two CPUs, to stay within two threads.
elaborate() {
    FOUR_STATE_MODE=$1 FOUR_STATE_OUTPUT=$2 FOUR_STATE_GATE=$3 \
        taskset -c 0,1 yosys -q -l "$out/$1_yosys.log" -c tb/four_state/elaborate.tcl
}

# Registers with a reset value
elaborate registers "$out/registers.json" rtl/common/clock_gate.sv \
    || { echo "FAIL: register elaboration, see $out/registers_yosys.log" >&2; exit 1; }
python3 tb/four_state/register_list.py "$out/registers.json" \
    --list "$out/registers.txt" --checker "$out/registers.svh" \
    || { echo "FAIL: register list" >&2; exit 1; }
[ -s "$out/registers.txt" ] || { echo "FAIL: empty register list" >&2; exit 1; }

# Flat netlist and testbench
elaborate simulation "$out/chest_flat.v" "$gate" \
    || { echo "FAIL: netlist elaboration, see $out/simulation_yosys.log" >&2; exit 1; }
iverilog -g2012 -o "$out/bench.vvp" -I "$out" -s four_state_tb \
    tb/four_state/four_state_tb.sv tb/four_state/cell_models.v "$out/chest_flat.v" \
    > "$out/iverilog.log" 2>&1 \
    || { cat "$out/iverilog.log" >&2; echo "FAIL: compile" >&2; exit 1; }

# Simulation
timeout 120 vvp -n "$out/bench.vvp" $order_arg > "$out/simulation.log" 2>&1
status=$?
grep -E "FAIL|PASS|order:|unknown|output checks|released" "$out/simulation.log" | head -40
if [ $status -ne 0 ]; then
    echo "FAIL: simulation exited with $status" >&2
    exit 1
fi
if grep -q "FAIL" "$out/simulation.log" || ! grep -q "^PASS" "$out/simulation.log"; then
    echo "four-state $variant, $order order: FAIL (log $out/simulation.log)"
    exit 1
fi
echo "four-state $variant, $order order: PASS"
