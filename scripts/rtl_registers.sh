#!/usr/bin/env bash
# Register check of the top: its own RTL registers against the flops of its netlists
# usage: scripts/rtl_registers.sh [--bad-netlist] [NETLIST...]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

bad_netlist=
netlists=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --bad-netlist) bad_netlist=1 ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) netlists+=("$1") ;;
    esac
    shift
done
[[ ${#netlists[@]} -gt 0 ]] || netlists=(build/chest/synth.v build/chest/final.v)
for path in "${netlists[@]}"; do
    [[ -f $path ]] || { echo "FAIL missing input $path"; exit 1; }
done

out=build/rtl_registers${bad_netlist:+/bad_netlist}
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Sources of the top and both partitions, as the Makefile collects them
files=()
for level in chest lane denoiser; do
    while read -r pattern; do
        [[ -z $pattern || $pattern == \#* ]] && continue
        found=$(compgen -G "$pattern" | sort) \
            || { echo "FAIL flow/$level/files.txt: $pattern matches no file"; exit 1; }
        for path in $found; do
            [[ " ${files[*]} " == *" $path "* ]] || files+=("$path")
        done
    done < flow/$level/files.txt
done

# RTL registers before and after opt
export OUT=$out RTL_FILES="${files[*]}"
yosys -q -l "$out/yosys.log" -c scripts/rtl_registers.tcl > /dev/null \
    || { tail -5 "$out/yosys.log"; echo "FAIL yosys"; exit 1; }

# Damaged copy
# The first named flop of the first netlist gets another name, which must leave one RTL bit
# and one flop unmatched.
if [[ -n $bad_netlist ]]; then
    copy=$out/$(basename "${netlists[0]}")
    sed -E '0,/^(\s*(DFF|SDF)\S+\s+\\)([^ ]+)(\$_)/s//\1\3_renamed\4/' "${netlists[0]}" > "$copy"
    cmp -s "$copy" "${netlists[0]}" && { echo "FAIL no flop to rename in ${netlists[0]}"; exit 1; }
    echo "renamed: $(grep -m1 -o '\\[^ ]*_renamed\$_[^ ]*' "$copy")"
    netlists=("$copy")
fi

status=0
python3 scripts/rtl_registers.py --proc "$out/registers_proc.json" \
    --kept "$out/registers_kept.json" --opt "$out/registers_opt.json" \
    "${netlists[@]}" | tee "$out/summary.txt" || status=$?
echo "run time $(($(date +%s) - start)) s"
exit $status
