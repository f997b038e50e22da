#!/bin/bash
# Stream out the routed level, with the cells' and macros' layouts merged
set -euo pipefail

level=$1
build=build/$level
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# LEFs for the technology file, counted from the DEF's folder
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ "$level" = cdr_lane ]; then
  lefs="$lefs $platform/lef/fakeregfile_64x64.lef"
else
  lefs="$lefs $platform/lef/fakeram_256x128.lef partition/cdr_lane/cdr_lane.lef"
  gds_files="$gds_files $(realpath build/cdr_lane/final.gds)"
fi

echo "gds: technology file for $level"
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

# The SRAM macros have abstracts only, so their cells stay empty.
echo "gds: merging $build/final.def"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py > $build/gds.log 2>&1
if grep -q "ERROR\|Error" $build/gds.log; then
  grep "ERROR\|Error" $build/gds.log
  exit 1
fi
echo "gds: wrote $build/final.gds"
