#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed since its last good run.
# stage.sh -s STAMP [-l LOG] [-o OUTPUT]... [-i INPUT]... [-v VARIABLE]... -- COMMAND...
set -euo pipefail

stamp=""
log=""
outputs=()
inputs=()
variables=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case "$1" in
        -s) stamp=$2; shift 2 ;;
        -l) log=$2; shift 2 ;;
        -o) outputs+=("$2"); shift 2 ;;
        -i) inputs+=("$2"); shift 2 ;;
        -v) variables+=("$2"); shift 2 ;;
        *) echo "stage.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ "${1:-}" != "--" ] || [ -z "$stamp" ] || [ $# -lt 2 ]; then
    echo "usage: stage.sh -s STAMP [-l LOG] [-o OUTPUT]... [-i INPUT]... [-v VARIABLE]... -- COMMAND..." >&2
    exit 2
fi
shift
name=$(basename "$stamp" .stamp)

# Fingerprint of the inputs
# Dates play no part: each input counts by its content, the command by its words and each
# named variable by its value.
fingerprint() {
    local file variable
    printf 'command %s\n' "$*"
    for variable in "${variables[@]}"; do
        printf 'variable %s=%s\n' "$variable" "${!variable:-}"
    done
    for file in "${inputs[@]}"; do
        if [ ! -f "$file" ]; then
            echo "stage $name: input $file is missing" >&2
            return 1
        fi
        sha256sum "$file"
    done
}
current=$(fingerprint "$@")

# Reuse
up_to_date=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ] || up_to_date=0
for file in "${outputs[@]}"; do
    [ -f "$file" ] || up_to_date=0
done
if [ $up_to_date = 1 ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

# Run
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
if [ -n "$log" ]; then
    "$@" 2>&1 | tee "$log"
else
    "$@"
fi
for file in "${outputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stage $name: $file was not written" >&2
        exit 1
    fi
done
printf '%s\n' "$current" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
