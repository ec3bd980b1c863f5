#!/bin/bash
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
mkdir -p $build/objects

# The technology file names its LEFs relative to the DEF's folder. A DEF streamed from elsewhere
# loses its vias with only a warning.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/objects/klayout.lyt \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram_256x128.lef \
        $platform/lef/fakeregfile_64x64.lef \
        $platform/lef/fakeregfile_128x64.lef \
    --reference-dir $build

# The SRAM and register-file macros have no layout in the kit and stay empty cells.
cd $build
rm -f final.gds
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=ntm \
    -rd in_def=final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file=final.partial.gds \
    -rd tech_file=objects/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
mv final.partial.gds final.gds
