#!/bin/bash
# GDS of a level from its final DEF, the kit's cell layouts and any hardened blocks
set -euo pipefail

level=$LEVEL
build=${BUILD:-build}
platform=$FLOW_HOME/platforms/asap7
final=$build/$level/final

# Technology file
# KLayout finds the LEF views relative to the DEF's folder, and a DEF whose
# vias it cannot resolve loses them with a warning only. The platform's
# technology file is therefore copied beside the DEF with its LEF paths
# made relative to that folder.
lefs=("$platform/lef/asap7_tech_1x_201209.lef" \
      "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
      "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef")
for master in $(tclsh <<<"source flow/$level/settings.tcl; puts \$sram_masters"); do
    lefs+=("$platform/lef/$master.lef")
done
if [ "$level" = reduction_engine ]; then
    lefs+=("$build/reduction_slice/views/reduction_slice.lef")
fi
entries=""
for lef in "${lefs[@]}"; do
    test -f "$lef" || { echo "stream: missing LEF $lef"; exit 1; }
    entries+="<lef-files>$(realpath --relative-to="$final" "$lef")</lef-files>"
done
sed "s|<lef-files>.*</lef-files>|$entries|" "$platform/KLayout/asap7.lyt" > "$final/klayout.lyt"

cell_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
klayout -zz \
    -rd tech_file="$final/klayout.lyt" \
    -rd def_file="$final/final.def" \
    -rd design="$level" \
    -rd cell_gds="$cell_gds" \
    -rd block_gds="${BLOCK_GDS:-}" \
    -rd out_file="$final/final.gds" \
    -r flow/stream.py 2>&1 | tee "$final/stream.log"
