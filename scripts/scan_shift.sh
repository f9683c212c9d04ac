#!/usr/bin/env bash
# Scan shift simulation of a placed or routed netlist
# usage: scripts/scan_shift.sh LEVEL [--break-chain] [--chain-root DIR] [--out DIR] [NETLIST...]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

level=${1:?usage: scripts/scan_shift.sh lane|denoiser|chest [--break-chain] [--chain-root DIR] [--out DIR] [NETLIST...]}
shift
break_chain=
chain_root=build
out=
netlists=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --break-chain) break_chain=--break-chain ;;
        --chain-root) chain_root=${2:?--chain-root needs a folder}; shift ;;
        --out) out=${2:?--out needs a folder}; shift ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) netlists+=("$1") ;;
    esac
    shift
done

case $level in
    lane | denoiser) parts=() ;;
    chest) parts=(lane denoiser) ;;
    *) echo "LEVEL must be lane, denoiser or chest" >&2; exit 2 ;;
esac

# The output folder is emptied first, so a folder named by --out must lie under build/
out=${out:-build/scan_shift/$level${break_chain:+_broken}}
if [[ $out != build/[[:alnum:]_]* || $out == *..* ]]; then
    echo "--out must be a folder under build/" >&2
    exit 2
fi

# Netlists and chain files
# At the top, partition netlists not named are taken at the same stage as the top's.
[[ ${#netlists[@]} -gt 0 ]] || netlists=(build/$level/final.v)
stage=$(basename "${netlists[0]}")
for index in "${!parts[@]}"; do
    [[ ${#netlists[@]} -gt $((index + 1)) ]] || netlists+=(build/${parts[index]}/$stage)
done
chains=()
for part in $level "${parts[@]}"; do
    chains+=($chain_root/$part/scan_chains.txt)
done
for path in "${netlists[@]}" "${chains[@]}"; do
    [[ -f $path ]] || { echo "FAIL missing input $path"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Cell models from the TT liberty of every Vt
# The clock gates have a statetable, which read_liberty skips, so they come from tb/scan_shift.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=
for vt in LVT RVT SLVT; do
    for path in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz "$libs"/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
        reads+="read_liberty -ignore_miss_func $path; "
    done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null
models=("$out/cells.v" tb/scan_shift/clock_gates.v tb/scan_shift/sram_stubs.v)

# Netlist checks, expected lengths and the bench wrapper
arguments=(--level "$level" --out "$out" $break_chain)
for path in "${netlists[@]}"; do arguments+=(--netlist "$path"); done
for path in "${chains[@]}"; do arguments+=(--chains "$path"); done
for path in "${models[@]}"; do arguments+=(--models "$path"); done
netlist_status=0
python3 tb/scan_shift/scan_check.py prepare "${arguments[@]}" | tee "$out/netlist_check.txt" || netlist_status=$?
[[ -f $out/setup.json ]] || { echo "FAIL netlist check did not finish"; exit 1; }
read -r chain_count ring_chains cycles < <(python3 -c \
    'import json, sys; s = json.load(open(sys.argv[1])); print(s["chains"], s["ring_chains"], s["cycles"])' "$out/setup.json")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["netlists"]))' "$out/setup.json")

# Build
# Timing-related warnings are off because the netlist has no delays and the bench sets the time scale.
verilator --binary --timing -j 3 --timescale 1ns/1ps -Mdir "$out/obj" --top-module scan_bench \
    -GCHAINS="$chain_count" -GRING_CHAINS="$ring_chains" -GCYCLES="$cycles" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD \
    "${models[@]}" "$out/physical_cells.v" "${sources[@]}" "$out/scan_wrapper.sv" tb/scan_shift/scan_bench.sv \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL verilator build"; exit 1; }
built=$(date +%s)

# Shift
timeout 1800 "$out/obj/Vscan_bench" +trace="$out/trace.txt" > "$out/sim.log" 2>&1 \
    || { tail -20 "$out/sim.log"; echo "FAIL simulation"; exit 1; }
shift_status=0
python3 tb/scan_shift/scan_check.py compare --out "$out" --trace "$out/trace.txt" | tee "$out/shift_check.txt" \
    || shift_status=$?

echo "scan shift $level: build $((built - start)) s, simulation $(($(date +%s) - built)) s, $cycles cycles per chain"
if [[ $netlist_status -ne 0 || $shift_status -ne 0 ]]; then
    echo "scan shift $level: FAIL"
    exit 1
fi
echo "scan shift $level: pass"
