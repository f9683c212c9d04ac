#!/usr/bin/env bash
# Equivalence checks of the rounding patch on the trees of eco/trial.sh
# eco/equivalence.sh [--bad-input]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

trial=$PWD/build/eco_trial
work=$trial/equivalence
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
netlist=$trial/tree/build/lane/synth.v
reference=$trial/tree
bad_input=0
case "${1:-}" in
    "") ;;
    --bad-input) bad_input=1 ;;
    *) echo "usage: eco/equivalence.sh [--bad-input]" >&2; exit 2 ;;
esac

# The bad input holds the patched netlist against the base RTL, which dsec must reject.
if [ $bad_input = 1 ]; then
    reference=$trial/base
    work=$trial/equivalence_bad
fi
for file in "$netlist" "$trial/base/rtl/lane/lane_datapath.sv" "$trial/tree/rtl/lane/lane_datapath.sv"; do
    [ -f "$file" ] || { echo "equivalence: $file is missing, run eco/trial.sh first" >&2; exit 1; }
done
mkdir -p "$work"
other_flops=$(grep -oE '^ +DFF[A-Za-z0-9_]+' "$netlist" | sort -u | grep -v DFFHQNx1_ASAP7_75t_L || true)
if [ -n "$other_flops" ]; then
    echo "equivalence: flops other than DFFHQN in the netlist:" $other_flops >&2
    exit 1
fi

rtl_files() {
    local tree=$1
    (cd "$tree" && for pattern in $(cat flow/lane/files.txt); do ls $pattern; done) | sed "s|^|$tree/|" | tr '\n' ' '
}

# Black boxes and reset on both sides
# The clock gates and memories become ports named after instance and pin, so dsec compares
# their inputs and drives both sides' logic from the same outputs. The flops' clocks drop out
# of AIGER, so the gates' enables are checked as outputs only. Both sides start from the state
# that 16 cycles of reset leave, since synthesis may treat registers as undefined before reset.
cut_and_write() {
    cat <<EOF
flatten
expose -evert -sep / t:ICGx1_ASAP7_75t_L t:fakeram_256x128
hierarchy -top lane
techmap
opt -fast
dffunmap
setundef -zero -undriven
setundef -$2 -init
sim -clock clk -clock ring_clk -resetn rst_n -resetn ring_rst_n -rstlen 16 -n 16 -w -q
setundef -$2 -init
aigmap
opt_clean -purge
stat
write_aiger -zinit -symbols $1
EOF
}

# RTL side, elaborated as the flow does it, without its generic synthesis
cat > "$work/rtl.ys" <<EOF
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_slang --keep-hierarchy --ignore-assertions --top lane $(rtl_files "$reference")
setattr -unset init
hierarchy -check -top lane
scratchpad -set flatten.separator /
proc
memory
opt_clean
setundef -zero
$(cut_and_write "$work/rtl.aig" zero)
EOF

# Netlist side with the cells' functions from their liberty
# Every flop is a DFFHQN, whose liberty state is the inverted bit, so its state starts at one
# to match the RTL's registers at zero.
cat > "$work/netlist.ys" <<EOF
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib -ignore_redef $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $netlist
hierarchy -check -top lane
$(cut_and_write "$work/netlist.aig" one)
EOF

# Base RTL against patched RTL
# Both are elaborated the same way, so equiv_make pairs every register and net by name. The
# points left unproven must be exactly the 32 bits of z at the correlator's inputs, because
# everything behind them is proven on the assumption that z matches. The bad input pairs the
# base with itself, which leaves nothing unproven.
changed=$trial/tree
[ $bad_input = 1 ] && changed=$trial/base
elaborate() {
    cat <<EOF
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_slang --keep-hierarchy --ignore-assertions --top lane $(rtl_files "$1")
setattr -unset init
hierarchy -check -top lane
scratchpad -set flatten.separator /
proc
flatten
memory
opt_clean
rename lane $2
EOF
}
cat > "$work/pair.ys" <<EOF
$(elaborate "$trial/base" base)
design -stash base
$(elaborate "$changed" patched)
design -copy-from base -as base base
equiv_make base patched equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status
EOF
yosys -q -l "$work/pair.log" "$work/pair.ys" > /dev/null \
    || { tail -20 "$work/pair.log"; echo "equivalence: yosys failed on the RTL pair" >&2; exit 1; }
grep -E 'Of those cells|Found [0-9]+ \$equiv' "$work/pair.log" | tail -2
{ grep 'Unproven \$equiv' "$work/pair.log" || true; } | awk '{ print $(NF-1), $NF }' | sort > "$work/pair_unproven.txt"
unproven=$(wc -l < "$work/pair_unproven.txt")
outside=$(grep -cvE '^\\u_datapath/u_correlator/z_[iq]_gate \[[0-9]+\]$' "$work/pair_unproven.txt" || true)
echo "equivalence: base and patched RTL differ at $unproven points, $outside of them outside z"
if [ "$unproven" -ne 32 ] || [ "$outside" -ne 0 ]; then
    echo "equivalence: the difference is not exactly the 32 bits of z" >&2
    exit 1
fi

# Netlist against RTL
for side in rtl netlist; do
    yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null \
        || { tail -20 "$work/$side.log"; echo "equivalence: yosys failed on the $side side" >&2; exit 1; }
done
timeout 1800 yosys-abc -c "dsec -T 1500 $work/rtl.aig $work/netlist.aig" | tee "$work/dsec.log"
if ! grep -q 'Networks are equivalent' "$work/dsec.log"; then
    echo "equivalence: dsec found no proof for the netlist against $reference/rtl" >&2
    exit 1
fi
echo "equivalence: $netlist equals $reference/rtl"
