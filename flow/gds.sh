#!/usr/bin/env bash
# Stream one routed level to GDS: its DEF, the kit's cell layouts and, at
# the top, the partitions' own GDS. The register files have no layout in
# the kit and stay empty cells (their LEF obstructions stand in for them).
# Usage: flow/gds.sh LEVEL LEVEL_DIR [PARTITION_GDS...]
set -euo pipefail
level=$1
level_dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}
lefs=("$platform/lef/asap7_tech_1x_201209.lef"
      "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
      "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
      "$platform/lef/fakeregfile_64x64.lef"
      "$platform/lef/fakeregfile_32x46.lef")
for gds in "$@"; do
    partition=$(basename "$(dirname "$gds")")
    lefs+=("$(dirname "$gds")/abstract/$partition.lef")
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$level_dir/klayout.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$level_dir"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" \
    -rd in_def="$level_dir/final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*" \
    -rd seal_file="" -rd out_file="$level_dir/final.gds" \
    -rd tech_file="$level_dir/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $level_dir/final.gds"
