#!/usr/bin/env bash
# Stream the final layout to GDS
set -euo pipefail
flow_dir="${FLOW_DIR:-build/flow}"
platform="$FLOW_HOME/platforms/asap7"

# Write the KLayout technology
# Its LEF paths count from the DEF's folder, so the file is made there.
echo "gds: technology for $flow_dir"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$flow_dir/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$flow_dir/klayout.lyt" \
    --lef-files "$flow_dir/klayout_tech.lef" \
        "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        "$platform"/lef/fakeram7_256x256.lef "$platform"/lef/fakeram7_64x256.lef "$platform"/lef/fakeram_256x64.lef \
    --reference-dir "$flow_dir"

# Merge the cells' GDS into the routed DEF
# The SRAMs have no GDS in the kit, so their cells stay empty.
echo "gds: streaming $flow_dir/final.def"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=sbm \
    -rd in_def="$flow_dir/final.def" \
    -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file="" \
    -rd out_file="$flow_dir/final.gds" \
    -rd tech_file="$flow_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$flow_dir/final.gds"
echo "gds: wrote $flow_dir/final.gds"
