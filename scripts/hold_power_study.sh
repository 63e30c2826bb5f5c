#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# hold_power_study.sh
# Power and hold buffer breakdown of a signed-off build
# ---------------------------------------------------------------------------

# Reads build/LEVEL and build/signoff_release/LEVEL and writes only under
# STUDY_DIR. Each timing session reads one mode and one corner.

set -euo pipefail

out=${STUDY_DIR:-build/breakdown}
run=${STUDY_RUN:-}
threads=${THREADS:-1}
signoff=${STUDY_SIGNOFF:-build/signoff_release}
lefs=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lef/{asap7sc7p5t_28_{L,R,SL}_1x_220121a,fakeram_256x64}.lef \
  build/macros/fakeram7_64x320.lef build/cpr_lane/cpr_lane.lef)
mkdir -p "$out/sessions"

# ===========================================================================
# Timing sessions
# ===========================================================================

declare -A modes=([cpr_top]="func half shift" [cpr_lane]="func shift")
for level in cpr_top cpr_lane; do
  for mode in ${modes[$level]}; do
    for corner in slow typical fast; do
      name=${level}_${mode}_$corner
      mkdir -p "$out/sessions/$name"
      env STUDY_CORNER=$corner STUDY_SPEF=build/$level/final.spef STUDY_DIR="$out/sessions/$name" \
        make --no-print-directory study-$level SCRIPT=scripts/hold_ends.tcl STUDY_STAGE=final STUDY_MODE=$mode \
        THREADS=$threads > "$out/sessions/$name.log" 2>&1 \
        || { tail -n 20 "$out/sessions/$name.log"; echo "hold_power_study: $name failed"; exit 1; }
      grep -h '^hold_ends:' "$out/sessions/$name.log"
    done
  done
done

# ===========================================================================
# Tables
# ===========================================================================

python3 scripts/hold_power_tables.py --run "$run" --out "$out" --sessions "$out/sessions" --lef $lefs \
  --level cpr_lane r73l "$signoff/cpr_lane" signoff/cpr_lane.limits.toml \
  --level cpr_top r73 "$signoff/cpr_top" signoff/cpr_top.limits.toml \
  --modes cpr_top ${modes[cpr_top]} --modes cpr_lane ${modes[cpr_lane]}

echo "hold_power_study: tables in $out"
