#!/usr/bin/env bash
# yosys-slang elaborates a module with a real parameter, but not once that module is
# black-boxed, as signoff's rtl check does with the partitions at the top. The lane's
# LANE_RATE is an integer for this reason. Exits 0 when the fault shows.
set -uo pipefail
cd "$(dirname "$0")"
yosys -q -p "read_slang --top top leaf.sv top.sv; hierarchy -top top" > /dev/null 2>&1 \
    || { echo "the whole design does not elaborate, so the case shows nothing"; exit 1; }
if yosys -q -p "read_slang --top top --blackboxed-module leaf leaf.sv top.sv; hierarchy -top top" > /dev/null 2>&1; then
    echo "the black-boxed read passes: the fault is gone"
    exit 1
fi
echo "read_slang fails on the black-boxed module with a real parameter"
