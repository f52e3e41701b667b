#!/bin/bash
# GDS of a stage: its DEF streamed with the standard cells' and SRAMs' layouts by KLayout; fill in the DEF
# goes to datatype 22 of its layer (the platform's layer map)
# Usage: flow/stream.sh BUILD_DIR [NAME]   (reads BUILD_DIR/NAME.def, writes BUILD_DIR/NAME.gds; NAME final)
set -euo pipefail
build=$(realpath "$1")
name=${2:-final}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
test -s "$build/$name.def" || { echo "stream: $build/$name.def missing"; exit 1; }

# Layer properties with LEF paths; KLayout resolves them from the DEF's folder, so the technology file
# is written for that folder (streamed from elsewhere, the GDS loses its vias with only a warning).
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
gds="$platform/gds/sg13g2_stdcell.gds"
for macro in $macros; do
    lefs="$lefs $sram/lef/$macro.lef"
    gds="$gds $sram/gds/$macro.gds"
done
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
    --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build" --map-files "$platform/sg13g2.map"

# The SRAM layouts hold empty placeholder cells
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
log="$build/logs/stream_$name.log"
mkdir -p "$build/logs"
rm -f "$build/$name.gds"
klayout -zz -rd design_name=stc -rd in_def="$build/$name.def" -rd in_files="$gds" -rd seal_file="" \
    -rd out_file="$build/$name.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="$platform/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"
if grep -q -E "^\[ERROR\]|ERROR:" "$log" || ! test -s "$build/$name.gds"; then
    echo "stream: failed, see $log"
    exit 1
fi
# Vias lost to a wrong LEF path show as warnings only: fail on them
if grep -q -i "warning.*via" "$log"; then
    echo "stream: via warnings, see $log"
    exit 1
fi
echo "stream: $build/$name.gds"
