#!/usr/bin/env bash
# GDS of a routed level: the DEF with the cells' and partitions' layouts merged in
# gds.sh BUILD_DIR TOP [PARTITION_GDS...]
set -euo pipefail
build_dir=$1
top=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Technology with this level's LEF files. The kit's own file names only the technology LEF,
# by a path relative to the flow's folder.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef"
for lef in "$build_dir"/../lane/views/lane.lef "$build_dir"/../denoiser/views/denoiser.lef; do
    if [ "$top" = chest ]; then
        lefs="$lefs $(realpath "$lef")"
    fi
done
entries=""
for lef in $lefs; do
    entries="$entries<lef-files>$lef</lef-files>"
done
sed "s|<lef-files>[^<]*</lef-files>|$entries|" "$platform/KLayout/asap7.lyt" > "$build_dir/gds.lyt"

cells=""
for vt in L R SL; do
    cells="$cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done

# The memories have abstracts only and stay empty cells in the layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$top" \
    -rd in_def="$build_dir/final.def" \
    -rd in_files="$cells $*" \
    -rd seal_file="" \
    -rd out_file="$build_dir/final.gds" \
    -rd tech_file="$build_dir/gds.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
