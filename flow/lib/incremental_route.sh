#!/usr/bin/env bash
# Incremental route of a repaired database, tried again while the router stops on pins
# without access (DRT-1231); the last attempt routes every signal net again.
# usage: incremental_route.sh STAGE (reads STAGE_placed.odb and STAGE_nets.txt, writes STAGE.odb)
set -euo pipefail
stage=$1
script=$(dirname "$0")/incremental_route.tcl
rm -f "$BUILD_DIR/${stage}_pins.txt" "$BUILD_DIR/$stage.odb"
last=3
for attempt in $(seq 1 $last); do
    log=$BUILD_DIR/${stage}_route_$attempt.log
    if ROUTE_STAGE=$stage ROUTE_ATTEMPT=$attempt ROUTE_LAST_ATTEMPT=$last \
        openroad -no_splash -threads "$THREADS" -exit "$script" > "$log" 2>&1 \
        && [ -f "$BUILD_DIR/$stage.odb" ]; then
        cat "$log"
        exit 0
    fi
    tail -n 20 "$log"
    pins=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "$stage: route attempt $attempt failed without DRT-1231, see $log" >&2
        exit 1
    fi
    printf '%s\n' $pins >> "$BUILD_DIR/${stage}_pins.txt"
    echo "$stage: route attempt $attempt stopped on pins without access: $pins"
done
echo "$stage: no route attempt finished" >&2
exit 1
