#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# parasitic_study.sh
# Repair and final parasitics of a routed build compared
# ---------------------------------------------------------------------------

# Reads build/LEVEL of a finished build and writes only under STUDY_DIR.
# Sessions run one at a time, on the level's settings (make study-LEVEL).

set -euo pipefail

out=${STUDY_DIR:-build/study}
run=${STUDY_RUN:-}
threads=${THREADS:-4}
extract_run="openroad -exit -no_init -no_splash -threads $threads"
cell_lef=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
mkdir -p "$out"

# Settings reach the session through the environment, since make would
# expand the '$' of register names. A layout command for the session goes
# to make as PNR_RUN.
session() {
  local level=$1 log=$2
  shift 2
  local settings=() command=()
  for item in "$@"; do
    case $item in
      PNR_RUN=*) command+=("$item") ;;
      *)         settings+=("$item") ;;
    esac
  done
  env "${settings[@]}" make --no-print-directory study-$level THREADS=$threads "${command[@]}" \
    > "$out/$log.log" 2>&1 || { tail -n 20 "$out/$log.log"; echo "parasitic_study: $log failed"; exit 1; }
}

# ===========================================================================
# Extractions
# ===========================================================================

# The final extractor on the routed repair's input, as flow/extract.tcl
# runs it on the final DEF
for level in cpr_top cpr_lane; do
  session $level extract_${level}_route SCRIPT=flow/extract.tcl PNR_RUN="$extract_run" \
    EXTRACT_DEF=build/$level/route.def EXTRACT_SPEF=$out/${level}_route.final.spef
  for stage in route final; do
    session $level repair_extract_${level}_$stage SCRIPT=scripts/repair_extract.tcl \
      STUDY_DB=build/$level/$stage.odb STUDY_SPEF=$out/${level}_$stage.repair.spef
  done
done
grep -h '^layer_rc' "$out/repair_extract_cpr_top_final.log" > "$out/layer_rc.txt"

# Via resistance with and without a Liberty read first, in both tools, and
# the final extraction with vias at zero resistance
session cpr_top via_units_repair SCRIPT=scripts/via_units.tcl EXTRACT_DEF=build/cpr_top/final.def
session cpr_top via_units_final SCRIPT=scripts/via_units.tcl EXTRACT_DEF=build/cpr_top/final.def PNR_RUN="$extract_run"
grep -H '^via_units' "$out"/via_units_*.log > "$out/via_units.txt"
session cpr_top extract_cpr_top_final_novia SCRIPT=scripts/extract_without_vias.tcl PNR_RUN="$extract_run" \
  EXTRACT_DEF=build/cpr_top/final.def EXTRACT_SPEF=$out/cpr_top_final.novia.spef

# ===========================================================================
# Parasitics by net
# ===========================================================================

python3 scripts/parasitic_compare.py --run "$run" --tsv "$out/parasitics_by_net.tsv" \
  --level cpr_top "$out/cpr_top_final.repair.spef" build/cpr_top/final.spef build/cpr_top/final.def \
  --level cpr_lane "$out/cpr_lane_final.repair.spef" build/cpr_lane/final.spef build/cpr_lane/final.def \
  --nets cpr_top:clknet_0_clk cpr_top:clknet_leaf_0_clk cpr_top:clknet_leaf_179_clk \
         cpr_top:clknet_leaf_259_clk cpr_top:net70824 cpr_lane:clknet_0_clk cpr_lane:clknet_2_0_0_clk \
  > "$out/parasitics.rst"

# ===========================================================================
# Clock arrival
# ===========================================================================

# Each state names its database, its parasitics and, for the repair's own
# session, the SPEF that reaches its timing after the SDC
top_states=(
  "final_nowires|final|extract|"
  "final_repair|final|$out/cpr_top_final.repair.spef|"
  "final_final|final|build/cpr_top/final.spef|"
  "final_novia|final|$out/cpr_top_final.novia.spef|"
  "route_session|route|extract|$out/cpr_top_route.repair.spef"
  "route_repair|route|$out/cpr_top_route.repair.spef|"
  "route_final|route|$out/cpr_top_route.final.spef|"
  "cts_estimate|cts|estimate|"
)

arrivals() {
  for state in "${top_states[@]}"; do
    IFS='|' read -r name stage parasitics late <<< "$state"
    session cpr_top arrival_$name SCRIPT=scripts/clock_arrival.tcl STUDY_DB=build/cpr_top/$stage.odb \
      STUDY_PARASITICS=$parasitics ${late:+STUDY_LATE_SPEF=$late} STUDY_TSV=$out/arrival_$name.tsv \
      STUDY_WEST_WIDTH=56.16 STUDY_EAST_WIDTH=20.03 STUDY_PINS="$1"
  done
}

# Twice, so that every state reports the reference pins of all the others
arrivals ""
pins=$(cut -f2 "$out"/arrival_*.tsv.reference | grep '/CLK$' | sort -u | sed 's/\[/\\[/g; s/\]/\\]/g' | tr '\n' ' ')
arrivals "$pins"

python3 scripts/arrival_table.py --run "$run" --against final --nets 2 \
  --state "no wires" "$out/arrival_final_nowires.tsv" \
  --state "repair" "$out/arrival_final_repair.tsv" \
  --state "final" "$out/arrival_final_final.tsv" \
  --state "final, vias at 0 ohm" "$out/arrival_final_novia.tsv" > "$out/arrival_final.rst"
python3 scripts/arrival_table.py --run "$run" --against final --nets 2 \
  --state "repair session" "$out/arrival_route_session.tsv" \
  --state "repair, SDC on it" "$out/arrival_route_repair.tsv" \
  --state "final" "$out/arrival_route_final.tsv" \
  --state "placement estimate (cts)" "$out/arrival_cts_estimate.tsv" > "$out/arrival_route.rst"

# ===========================================================================
# Hold on the repair's input
# ===========================================================================

hold_states=()
for level in cpr_top cpr_lane; do
  inputs="eq_data*"
  [ $level = cpr_lane ] && inputs="sym_data* st_step*"
  for state in "session|extract|$out/${level}_route.repair.spef" "repair|$out/${level}_route.repair.spef|" \
               "final|$out/${level}_route.final.spef|"; do
    IFS='|' read -r name parasitics late <<< "$state"
    session $level hold_${level}_$name SCRIPT=scripts/hold_need.tcl STUDY_DB=build/$level/route.odb \
      STUDY_PARASITICS=$parasitics ${late:+STUDY_LATE_SPEF=$late} STUDY_HOLD_LIMIT=60 STUDY_HOLD_MARGIN=10 \
      STUDY_INPUTS="$inputs" STUDY_TSV=$out/hold_${level}_$name.tsv
    hold_states+=(--state $level "$name" "$out/hold_${level}_$name.tsv.summary")
  done
done
python3 scripts/hold_table.py --run "$run" "${hold_states[@]}" > "$out/hold.rst"

# ===========================================================================
# Hold buffers
# ===========================================================================

for level in cpr_top cpr_lane; do
  trim=()
  [ -f build/$level/reports/hold_trim.tsv ] && trim=(--trim build/$level/reports/hold_trim.tsv)
  python3 scripts/hold_buffers.py --run "$run" --level $level "${trim[@]}" \
    --stage cts build/$level/cts.def --stage grt build/$level/grt.def \
    --stage route build/$level/route.def --stage final build/$level/final.def --repair route final \
    --lef $cell_lef --nets build/$level/final.def \
    --hold "repair session" "$out/hold_${level}_session.tsv" --hold "final" "$out/hold_${level}_final.tsv" \
    --list "$out/${level}_repair_buffers.txt" --removed-list "$out/${level}_trim_removed.txt" \
    > "$out/hold_buffers_$level.rst"
  session $level power_${level}_repair SCRIPT=scripts/hold_buffer_power.tcl STUDY_DB=build/$level/final.odb \
    STUDY_SPEF=build/$level/final.spef STUDY_LIST=$out/${level}_repair_buffers.txt
done
session cpr_top power_cpr_top_trim SCRIPT=scripts/hold_buffer_power.tcl STUDY_DB=build/cpr_top/route.odb \
  STUDY_SPEF=$out/cpr_top_route.final.spef STUDY_LIST=$out/cpr_top_trim_removed.txt
grep -H '^buffer_power' "$out"/power_*.log > "$out/power.txt"

echo "parasitic_study: tables in $out"
