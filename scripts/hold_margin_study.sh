#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# hold_margin_study.sh
# Stage hold readings against sign-off, per endpoint
# ---------------------------------------------------------------------------

# Reads build/LEVEL and the sign-off release folders and writes only under
# STUDY_DIR. Three sessions run at a time on THREADS threads each.

set -euo pipefail

out=${STUDY_DIR:-build/margins}
run=${STUDY_RUN:-}
threads=${THREADS:-2}
limit=${STUDY_SLACK_LIMIT:-150}
signoff=${SIGNOFF_DIR:-build/signoff_release}
cell_lef=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
mkdir -p "$out"

for level in cpr_lane cpr_top; do
  for file in build/$level/{cts,grt,route,final}.{odb,def} build/$level/final.spef; do
    [ -f "$file" ] || { echo "hold_margin_study: missing $file"; exit 1; }
  done
done

# ===========================================================================
# Stage readings
# ===========================================================================

# With STUDY_REUSE=1 a session whose log ends well is not run again
session() {
  local level=$1 name=$2 stage=$3
  shift 3
  if [ "${STUDY_REUSE:-0}" = 1 ] && grep -q '^hold_stage: done' "$out/$name.log" 2>/dev/null; then
    return 0
  fi
  env STUDY_OUT="$out/${level}_$stage" STUDY_SLACK_LIMIT=$limit "$@" \
    make --no-print-directory study-$level SCRIPT=scripts/hold_stage.tcl STUDY_STAGE=$stage THREADS=$threads \
    > "$out/$name.log" 2>&1 || { tail -n 20 "$out/$name.log"; echo "hold_margin_study: $name failed"; return 1; }
}

# A failed session stops the study once the others of its batch end
batch() {
  local failed=0
  for job in $(jobs -p); do
    wait "$job" || failed=1
  done
  [ $failed = 0 ] || exit 1
}

for level in cpr_lane cpr_top; do
  session $level ${level}_cts cts STUDY_DB=build/$level/cts.odb STUDY_CORNERS="slow fast" STUDY_READING=placement &
  session $level ${level}_grt grt STUDY_DB=build/$level/grt.odb STUDY_CORNERS="slow fast" STUDY_READING=global &
  session $level ${level}_route route STUDY_DB=build/$level/route.odb STUDY_CORNERS="slow fast" STUDY_READING=routed &
  batch

  # Final parasitics one corner a session, as sign-off times them
  for corner in slow fast; do
    session $level ${level}_final_$corner final STUDY_DB=build/$level/final.odb \
      STUDY_SPEF=build/$level/final.spef STUDY_CORNERS=$corner STUDY_READING=final &
  done
  batch
done

# ===========================================================================
# Ends whose fan-in changed after each stage
# ===========================================================================

kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
declare -A macro_lef=(
  [cpr_lane]="build/macros/fakeram7_64x320.lef"
  [cpr_top]="$kit_lef/fakeram_256x64.lef build/cpr_lane/cpr_lane.lef"
)
for level in cpr_lane cpr_top; do
  for stage in cts grt route; do
    python3 scripts/fanin_changes.py --lef $cell_lef ${macro_lef[$level]} \
      --stage build/$level/$stage.def --final build/$level/final.def \
      --out "$out/${level}_$stage.changed" > "$out/${level}_$stage.changed.log"
  done
done

# ===========================================================================
# Comparison with sign-off
# ===========================================================================

readings=()
for level in cpr_lane cpr_top; do
  readings+=(--reading $level cts "$out/${level}_cts.placement.tsv" "$out/${level}_cts.changed"
             --reading $level grt "$out/${level}_grt.global.tsv" "$out/${level}_grt.changed"
             --reading $level "routed repair, now" "$out/${level}_route.repair_now.tsv" "$out/${level}_route.changed"
             --reading $level "routed repair, SDC on wires" "$out/${level}_route.repair_sdc_on_wires.tsv"
             "$out/${level}_route.changed"
             --reading $level final "$out/${level}_final.final_slow.tsv" none
             --reading $level final "$out/${level}_final.final_fast.tsv" none)
done
python3 scripts/hold_margins.py --run "$run" --signoff "$signoff" --window 30 --margin 10 \
  --ends "$out/ends.tsv" "${readings[@]}" > "$out/hold_margins.rst"

# ===========================================================================
# ECO allowance, floor and margins
# ===========================================================================

# A metal-only ECO that reroutes a neighbour can take away an end net's
# largest coupling, which sign-off's static timing counts as grounded, and
# move its own wire by a few um (5 um at the flow's signal wire RC).
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
python3 scripts/eco_allowance.py --run "$run" --ends "$out/ends.tsv" \
  --level cpr_lane build/cpr_lane/final.spef --level cpr_top build/cpr_top/final.spef \
  --lib $(ls $lib_dir/asap7sc7p5t_*_FF_nldm_2*.lib* | grep -v _250407) build/cpr_lane/cpr_lane.fast.lib \
        build/macros/fakeram7_64x320.lib $lib_dir/fakeram_256x64.lib \
  --wire-cap 0.173 --detour 5 --allowance "$out/eco_allowance.tsv" > "$out/eco_allowance.rst"

python3 scripts/hold_margins.py --run "$run" --signoff "$signoff" --window 30 --margin 10 \
  --ends "$out/ends.tsv" "${readings[@]}" --eco "$out/eco_allowance.tsv" > "$out/hold_margins.rst"

echo "hold_margin_study: tables in $out"
