#!/usr/bin/env bash
# Streams a routed DEF to GDS with KLayout, merged with the cell, RAM and block layouts
# usage: stream_gds.sh DESIGN WORK_DIR DEF OUT_GDS [EXTRA_LEF...] -- [EXTRA_GDS...]
set -euo pipefail

design=$1
work=$2
def=$3
out=$4
shift 4
lefs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  lefs+=("$1")
  shift
done
[ $# -gt 0 ] && shift
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$work/logs"

# KLayout reads relative LEF paths from the DEF's folder and then drops the
# vias with only a warning, so the technology file names them absolutely.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "${lefs[@]}" \
  --reference-dir "$work" \
  --map-files "$platform/sg13g2.map"

# The RAM layouts hold empty bit-cell placeholders.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $*" \
  -rd seal_file= \
  -rd out_file="$out" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/logs/gds.log" 2>&1 || {
  tail -n 20 "$work/logs/gds.log"
  echo "GDS stream failed: $design"
  exit 1
}
grep -E '^\[(WARNING|ERROR)\]' "$work/logs/gds.log" | head -n 20 || true
echo "wrote $out"
