#!/usr/bin/env bash
# Stream the final DEF to GDS with the platform's layer map and cell layouts
set -euo pipefail

build=${BUILD_DIR:-build/itm}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The technology file's LEF paths count from the DEF's folder.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform"/lef/fakeram7_256x256.lef "$platform"/lef/fakeregfile_128x64.lef \
    "$platform"/lef/fakeram_256x64.lef "$platform"/lef/fakeram7_256x32.lef \
  --reference-dir "$build"

# The SRAM macros have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY="fake.*" klayout -zz \
  -rd design_name=itm \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
