#!/usr/bin/env bash
# Patched copy of the committed RTL for one revision
# eco/apply.sh [--bad-input | --bad-context] base|rounding|flag|flag_base OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage() {
    echo "usage: eco/apply.sh [--bad-input | --bad-context] base|rounding|flag|flag_base OUT_DIR" >&2
    exit 2
}
bad=""
case "${1:-}" in
    --bad-input | --bad-context) bad=${1#--bad-}; shift ;;
    -*) usage ;;
esac
[ $# -eq 2 ] || usage
revision=$1
out=$(realpath -m "$2")
case $revision in
    base) patches=() ;;
    rounding) patches=(rounding.patch) ;;
    flag) patches=(rounding.patch flag.patch) ;;
    flag_base) patches=(flag_base.patch) ;;
    *) usage ;;
esac

# Files named by a patch, from the headers outside its hunks
patch_targets() {
    awk '
        old > 0 || new > 0 {
            kind = substr($0, 1, 1)
            if (kind == " ") { old--; new-- }
            else if (kind == "-") old--
            else if (kind == "+") new--
            next
        }
        /^(---|\+\+\+) / { print $1, $2; next }
        /^@@ / {
            split($2, a, ","); split($3, b, ",")
            old = (2 in a) ? a[2] : 1
            new = (2 in b) ? b[2] : 1
        }
    ' "$1"
}

# The frozen RTL comes from the last commit, so edits in the checkout never reach a revision
rm -rf "$out/rtl"
mkdir -p "$out"
git archive HEAD rtl | tar -x -C "$out"

# The bad inputs are the revision's last patch moved to rtl/chest, which the target check
# must refuse, and the same patch with one context line changed, which patch must refuse.
work=$out/patches
rm -rf "$work"
mkdir -p "$work"
for name in "${patches[@]}"; do
    cp "eco/$name" "$work/$name"
done
if [ -n "$bad" ]; then
    [ ${#patches[@]} -gt 0 ] || { echo "apply: the base has no patch to spoil" >&2; exit 2; }
    last=$work/${patches[-1]}
    if [ "$bad" = input ]; then
        sed -i 's#^\(---\|+++\) \([ab]\)/rtl/lane/#\1 \2/rtl/chest/#' "$last"
    else
        sed -i '0,/^ ./{s/^\( .*\)$/\1 changed/}' "$last"
    fi
fi

for name in "${patches[@]}"; do
    file=$work/$name
    patch_targets "$file" > "$work/$name.targets"
    [ -s "$work/$name.targets" ] || { echo "apply: $name names no file" >&2; exit 1; }
    while read -r marker target; do
        case $marker:$target in
            ---:/dev/null | ---:a/rtl/lane/* | +++:b/rtl/lane/*) ;;
            *) echo "apply: $name touches $target, outside rtl/lane" >&2; exit 1 ;;
        esac
    done < "$work/$name.targets"

    # Clean means every hunk matches exactly where the patch says
    if ! (cd "$out" && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --dry-run < "$file") \
            > "$work/$name.log" 2>&1; then
        cat "$work/$name.log" >&2
        echo "apply: $name does not apply to $revision" >&2
        exit 1
    fi
    if grep -qiE 'offset|fuzz' "$work/$name.log"; then
        cat "$work/$name.log" >&2
        echo "apply: $name applies only with an offset" >&2
        exit 1
    fi
    (cd "$out" && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < "$file")
done

{
    echo "revision $revision from $(git rev-parse --short HEAD)"
    for name in "${patches[@]}"; do
        sha256sum "$work/$name" | awk -v name="$name" '{ print name, $1 }'
    done
} > "$out/applied.txt"
cat "$out/applied.txt"
