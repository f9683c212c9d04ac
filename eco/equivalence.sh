#!/usr/bin/env bash
# Equivalence checks of one revision: the RTL pair against the RTL it is patched onto, and the
# revision's synthesized lane against its RTL
# eco/equivalence.sh [--bad-input | --bad-variant] [--rtl-only] rounding|flag|flag_base
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=/tmp

usage() {
    echo "usage: eco/equivalence.sh [--bad-input | --bad-variant] [--rtl-only] rounding|flag|flag_base" >&2
    exit 2
}
bad_input=0
bad_variant=0
rtl_only=0
while [ $# -gt 1 ]; do
    case $1 in
        --bad-input) bad_input=1 ;;
        --bad-variant) bad_variant=1 ;;
        --rtl-only) rtl_only=1 ;;
        *) usage ;;
    esac
    shift
done
[ $# -eq 1 ] || usage
revision=$1
case $revision in
    rounding) reference=base ;;
    flag) reference=rounding ;;
    flag_base) reference=base ;;
    *) usage ;;
esac

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$root/build/eco_rtl/equivalence/$revision
[ $bad_input = 1 ] && work=${work}_bad
trees=$root/build/eco_rtl/equivalence/trees
mkdir -p "$work" "$trees"
for name in "$reference" "$revision"; do
    eco/apply.sh "$name" "$trees/$name" > /dev/null
done
reference_tree=$trees/$reference
changed_tree=$trees/$revision

# The flag without the rounding must be the same change as the flag on top of it: the rounding
# patch applied to it gives the flag revision's tree. The bad variant compares with the rounding.
if [ $revision = flag_base ]; then
    same=flag
    [ $bad_variant = 1 ] && same=rounding
    eco/apply.sh "$same" "$trees/$same" > /dev/null
    rm -rf "$work/variant"
    mkdir -p "$work/variant"
    cp -r "$changed_tree/rtl" "$work/variant/rtl"
    (cd "$work/variant" && patch -p1 --batch --fuzz=0 --quiet --no-backup-if-mismatch < "$root/eco/rounding.patch")
    if ! diff -r "$work/variant/rtl" "$trees/$same/rtl" > "$work/variant.diff"; then
        head -20 "$work/variant.diff"
        echo "equivalence: flag_base.patch with the rounding is not the $same revision" >&2
        exit 1
    fi
    echo "equivalence: flag_base.patch with rounding.patch on top gives the $same revision"
fi

rtl_files() {
    local tree=$1
    (cd "$tree" && for pattern in $(cat "$root/flow/lane/files.txt"); do ls $pattern; done) \
        | sed "s|^|$tree/|" | tr '\n' ' '
}

# Points where the revision may differ from the RTL it is patched onto
# The rounding changes z, the 32 bits entering the correlator, and the flag the 8 bits of read
# data from the slot that the base kept decoded. Everything else it adds is new registers.
case $revision in
    rounding) allowed='^\\u_datapath/u_correlator/z_[iq]_gate \[[0-9]+\]$'; expected_points=32 ;;
    flag | flag_base) allowed='^\\u_settings/reserved_data_gate \[[0-9]+\]$'; expected_points=8 ;;
esac

# Base and patched RTL
# Both are elaborated the same way, so equiv_make pairs every register and net by name.
# Everything behind an unproven point is proven on the assumption that it matches, so the
# unproven points are exactly where the logic differs. The bad input pairs the reference with
# itself, which leaves nothing unproven.
[ $bad_input = 1 ] && changed_tree=$reference_tree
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
$(elaborate "$reference_tree" base)
tee -q -o $work/registers_base.txt select -list t:\$*dff* %co:+[Q] t:\$*dff* %d
design -stash base
$(elaborate "$changed_tree" patched)
tee -q -o $work/registers_patched.txt select -list t:\$*dff* %co:+[Q] t:\$*dff* %d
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
outside=$(grep -cvE "$allowed" "$work/pair_unproven.txt" || true)

# Registers that only the patched side has
for side in base patched; do
    sed 's/^[^/]*\///' "$work/registers_$side.txt" | grep -v '^\$' | sort -u > "$work/registers_$side.sorted"
done
comm -13 "$work/registers_base.sorted" "$work/registers_patched.sorted" > "$work/registers_new.txt"
comm -23 "$work/registers_base.sorted" "$work/registers_patched.sorted" > "$work/registers_gone.txt"
echo "equivalence: $revision differs from $reference at $unproven points, $outside of them outside the allowed set"
echo "equivalence: $(wc -l < "$work/registers_new.txt") registers added, $(wc -l < "$work/registers_gone.txt") removed"
status=0
if [ "$unproven" -ne "$expected_points" ] || [ "$outside" -ne 0 ]; then
    status=1
fi
if [ $revision = rounding ] && [ -s "$work/registers_new.txt" ]; then
    status=1
fi
if [ $revision != rounding ] && [ $bad_input = 0 ]; then
    grep -qvE '^(u_settings/(conv_thr|u_clear/req|u_clear/u_ack_sync/stage[12]|u_flag_sync/stage[12])|u_threshold_sync/stage[12]|u_clear/(ack|u_req_sync/stage[12])|u_datapath/(final_pass|convergence_flag))$' \
        "$work/registers_new.txt" && status=1
fi
[ -s "$work/registers_gone.txt" ] && status=1
if [ $status != 0 ]; then
    echo "equivalence: the difference is not the one the revision allows" >&2
    exit 1
fi
[ $rtl_only = 1 ] && exit 0

# Netlist against RTL
# The revision's lane is synthesized by the committed flow in a tree of its own, and the bad
# input holds that netlist against the reference RTL, on which the proof must fail.
synth_tree=$root/build/eco_rtl/synth/$revision
mkdir -p "$synth_tree"
rm -rf "$synth_tree/Makefile" "$synth_tree/flow" "$synth_tree/constraints" "$synth_tree/rtl"
git archive HEAD Makefile flow constraints | tar -x -C "$synth_tree"
cp -r "$trees/$revision/rtl" "$synth_tree/rtl"
(cd "$synth_tree" && make synth LEVEL=lane THREADS=1) > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; echo "equivalence: synthesis of $revision failed" >&2; exit 1; }
netlist=$synth_tree/build/lane/synth.v
rtl_tree=$trees/$revision
[ $bad_input = 1 ] && rtl_tree=$reference_tree

other_flops=$(grep -oE '^ +DFF[A-Za-z0-9_]+' "$netlist" | sort -u | grep -v DFFHQNx1_ASAP7_75t_L || true)
if [ -n "$other_flops" ]; then
    echo "equivalence: flops other than DFFHQN in the netlist:" $other_flops >&2
    exit 1
fi

# Black boxes, mode and reset on both sides
# The clock gates and memories become ports named after instance and pin, so both sides' logic
# is driven from the same outputs and their inputs are compared. The flops' clocks drop out of
# AIGER, so the gates' enables are compared as outputs only. scan_en and test_mode are held at
# zero, as the sign-off compares the functional mode. Both sides start from the state that 16
# cycles of reset leave, since synthesis may treat registers as undefined before reset.
prepare() {
    cat <<EOF
flatten
expose -evert -sep / t:ICGx1_ASAP7_75t_L t:fakeram_256x128
hierarchy -top lane
delete -port lane/scan_en lane/test_mode
techmap
opt -fast
dffunmap
setundef -zero -undriven
setundef -$1 -init
sim -clock clk -clock ring_clk -resetn rst_n -resetn ring_rst_n -rstlen 16 -n 16 -w -q
setundef -$1 -init
EOF
}

# RTL side, elaborated as the flow does it, without its generic synthesis
cat > "$work/rtl.ys" <<EOF
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_slang --keep-hierarchy --ignore-assertions --top lane $(rtl_files "$rtl_tree")
setattr -unset init
hierarchy -check -top lane
scratchpad -set flatten.separator /
proc
memory
opt_clean
setundef -zero
$(prepare zero)
rename lane gold
write_rtlil $work/rtl.il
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
$(prepare one)
rename lane gate
write_rtlil $work/netlist.il
EOF

# Miter
# Ports are paired by name. dsec on two AIGER files pairs them by position, and the two sides
# list them in different orders.
cat > "$work/miter.ys" <<EOF
read_rtlil $work/rtl.il
read_rtlil $work/netlist.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
dffunmap
aigmap
opt_clean -purge
stat
write_aiger -zinit $work/miter.aig
EOF

for side in rtl netlist miter; do
    yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null \
        || { tail -20 "$work/$side.log"; echo "equivalence: yosys failed on the $side side" >&2; exit 1; }
done
# dprove does not always stop at its own limit, so the time-out ends it and the log decides
timeout 1800 yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -T 1500" > "$work/dprove.log" 2>&1 || true
cat "$work/dprove.log"
if ! grep -q 'Networks are equivalent' "$work/dprove.log"; then
    echo "equivalence: dprove found no proof for the netlist against $rtl_tree/rtl" >&2
    exit 1
fi
echo "equivalence: $netlist equals $rtl_tree/rtl"
