#!/bin/sh
# ---------------------------------------------------------------------------
# flat_joint_study.sh
# Joint-input delay of a lane path, flat and alone
# ---------------------------------------------------------------------------

# Generates OUT/flat.*.tsv and OUT/lane_*.tsv with flow/flat_joint.tcl, on the
# layouts in FLAT_BUILD (build/ by default), at mode func and the slow corner.
# Usage: scripts/flat_joint_study.sh [OUT]

set -eu

out=${1:-build/study/flat_joint}
build=${FLAT_BUILD:-build}
mkdir -p "$out/flat"

# The flat check's own recipe, cut before its script: the environment, then
# the layout tool's command line
recipe=$(make -s -n flat-timing FLAT_BUILD="$build" FLAT_DIR="$out/flat" \
  | sed -n '/CORNER=\$corner/,/flow\/flat_timing\.tcl/p' | tr -d '\\\n' \
  | sed 's| flow/flat_timing\.tcl.*||')
environment=${recipe%%CORNER=\$corner*}CORNER=\$corner
runner=${recipe#*CORNER=\$corner}
[ -n "$environment" ] && [ -n "$runner" ] || { echo "flat_joint_study: no flat-timing recipe"; exit 1; }

mode=func
corner=slow
path="STUDY_DIR=$out STUDY_FROM='u_phase.g_base[2].g_sum[4].g_stored.stored\$_DFF_P_/QN' STUDY_TO='u_phase.quadrant[8][0]\$_DFF_P_/D'"

# Flat top
eval "$environment $path STUDY_SCOPE=flat $runner flow/flat_joint.tcl" > "$out/flat.log" 2>&1 \
  || { tail -n 20 "$out/flat.log"; exit 1; }

# The flat top's clock window at the lane's root buffer, given to the lane
window=$(grep "^clock window" "$out/flat.cases.tsv" | cut -f2,3)
[ -n "$window" ] || { echo "flat_joint_study: no clock window in $out/flat.cases.tsv"; exit 1; }
path="$path STUDY_ROOT_EARLY=$(echo "$window" | cut -f1) STUDY_ROOT_LATE=$(echo "$window" | cut -f2)"

# Lane alone, with the lane's constraints and the top's timing settings, so
# that both sessions time with the same hooks
lane="DESIGN_NAME=cpr_lane FLOW_CONFIG=flow/cpr_lane.cfg RESULTS_DIR=$build/cpr_lane \
  REPORTS_DIR=$build/cpr_lane/reports MODE_SDC=constraints/cpr_lane.func.sdc TIMING_CROSSTALK=0"
eval "$environment $path $lane STUDY_SCOPE=lane $runner flow/flat_joint.tcl" > "$out/lane.log" 2>&1 \
  || { tail -n 20 "$out/lane.log"; exit 1; }

for table in flat.cases lane.cases; do
  [ -s "$out/$table.tsv" ] || { echo "flat_joint_study: $out/$table.tsv is missing"; exit 1; }
done
