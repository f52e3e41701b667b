#!/bin/bash
# GDS of the final stage: the DEF streamed with the standard cells' and SRAMs' layouts by KLayout
# Usage: flow/stream.sh BUILD_DIR   (reads BUILD_DIR/final.def, writes BUILD_DIR/final.gds)
set -euo pipefail
build=$(realpath "$1")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
test -s "$build/final.def" || { echo "stream: $build/final.def missing"; exit 1; }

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
rm -f "$build/final.gds"
klayout -zz -rd design_name=stc -rd in_def="$build/final.def" -rd in_files="$gds" -rd seal_file="" \
    -rd out_file="$build/final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="$platform/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/8_stream.log"
if grep -q -E "^\[ERROR\]|ERROR:" "$build/logs/8_stream.log" || ! test -s "$build/final.gds"; then
    echo "stream: failed, see $build/logs/8_stream.log"
    exit 1
fi
# Vias lost to a wrong LEF path show as warnings only: fail on them
if grep -q -i "warning.*via" "$build/logs/8_stream.log"; then
    echo "stream: via warnings, see $build/logs/8_stream.log"
    exit 1
fi
echo "stream: $build/final.gds"
