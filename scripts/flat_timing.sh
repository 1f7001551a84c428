#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh : flat timing of the engine, every mode and corner
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

root=$PWD
stage=${1:-}
shift || true
sessions=${*:-func_SS func_FF shift_SS shift_FF}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export SGC_ROOT=$root
threads=2
time_limit=3600

# A placed or clock-tree level gets parasitics estimated from placement. A
# routed one is read as the flow wrote it (6_final.v, 6_final.spef), or as
# the sign-off command extracted it with SGC_FLAT_PARASITICS=signoff.
case $stage in
  place|cts) parasitics=estimate ;;
  final) parasitics=${SGC_FLAT_PARASITICS:-flow} ;;
  *) echo "usage: $0 place|cts|final [func_SS func_FF shift_SS shift_FF]"
     echo "exit status 0 when every session meets timing, 1 when one misses, 2 when one cannot run"
     exit 2 ;;
esac
out=${SGC_FLAT_DIR:-$root/build/flat_timing/$stage}
mkdir -p "$out/levels"
started=$(date +%s)

# SGC_FLAT_RESULTS_<LANE|CTRL|TOP> points a level at another results folder.
results() {
  local override="SGC_FLAT_RESULTS_${1#sgc_}"
  override=${override^^}
  echo "${!override:-$root/build/$1/results/asap7/$1/base}"
}

# SGC_FLAT_SIGNOFF_<LANE|CTRL|TOP> points a level at another sign-off run.
signoff_run() {
  local override="SGC_FLAT_SIGNOFF_${1#sgc_}"
  override=${override^^}
  echo "${!override:-$root/build/signoff/$1}"
}

# The sign-off run names its extraction corners slow and fast.
corner_spef() {
  local file=$1 corner=$2
  if [[ $file == */CORNER.spef ]]; then
    case $corner in
      SS) file=${file/CORNER/slow} ;;
      FF) file=${file/CORNER/fast} ;;
    esac
  fi
  echo "$file"
}

# -----------------------------------------------------------------------------
# Netlists and parasitics of each level
# -----------------------------------------------------------------------------
# The extraction rules hold one corner, so one SPEF serves SS and FF.
declare -A spef
declare -A netlist
failed=0
for level in sgc_lane sgc_ctrl sgc_top; do
  name=${level#sgc_}
  case $parasitics in
    estimate)
      odb=$(results "$level")/$([[ $stage == place ]] && echo 3_place || echo 4_cts).odb
      log=$out/levels/$level.log
      netlist[$name]=$out/levels/$level.v
      spef[$name]=$out/levels/$level.spef
      rm -f "${netlist[$name]}" "${spef[$name]}"
      env SGC_FLAT_STEP=parasitics SGC_FLAT_LEVEL="$level" SGC_FLAT_CORNER=SS SGC_FLAT_ODB="$odb" \
        SGC_FLAT_SPEF_OUT="${spef[$name]}" SGC_FLAT_NETLIST_OUT="${netlist[$name]}" \
        timeout $time_limit openroad -no_splash -exit -threads $threads scripts/flat_timing.tcl > "$log" 2>&1
      status=$?
      if [[ $status -ne 0 ]] || ! grep -q "^FLAT PARASITICS $level" "$log"; then
        echo "FLAT ERROR $level: parasitics step failed (status $status), see $log"
        grep -E "FLAT ERROR|^\[ERROR|^Error" "$log" | head -5
        failed=1
      fi
      ;;
    flow)
      netlist[$name]=$(results "$level")/6_final.v
      spef[$name]=$(results "$level")/6_final.spef
      ;;
    signoff)
      run_dir=$(signoff_run "$level")
      netlist[$name]=$run_dir/layout/final.v
      spef[$name]=$run_dir/parasitics/CORNER.spef
      ;;
    *)
      echo "FLAT ERROR unknown parasitics source '$parasitics'"
      exit 2
      ;;
  esac
done
if [[ $failed -ne 0 ]]; then
  echo "FLAT_TIMING $stage ERROR"
  exit 2
fi
echo "FLAT TIME prepare $(( $(date +%s) - started )) s"

# -----------------------------------------------------------------------------
# One sta session for each mode and corner
# -----------------------------------------------------------------------------
report=$out/flat_timing.txt
: > "$report"
worst=0
for session in $sessions; do
  mode=${session%_*}
  corner=${session#*_}
  log=$out/$session.log
  session_started=$(date +%s)
  rm -rf "${out:?}/$session"
  env SGC_FLAT_STEP=timing SGC_FLAT_STAGE="$stage" SGC_FLAT_MODE="$mode" SGC_FLAT_CORNER="$corner" \
    SGC_FLAT_PARASITICS="$parasitics" SGC_FLAT_OUT="$out/$session" \
    SGC_FLAT_NETLIST_TOP="${netlist[top]}" \
    SGC_FLAT_NETLIST_LANE="${netlist[lane]}" \
    SGC_FLAT_NETLIST_CTRL="${netlist[ctrl]}" \
    SGC_FLAT_SPEF_TOP="$(corner_spef "${spef[top]}" "$corner")" \
    SGC_FLAT_SPEF_LANE="$(corner_spef "${spef[lane]}" "$corner")" \
    SGC_FLAT_SPEF_CTRL="$(corner_spef "${spef[ctrl]}" "$corner")" \
    timeout $time_limit sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?

  # A session counts only when it wrote its verdict and its status agrees.
  summary=$out/$session/summary.txt
  verdict=$(sed -n 's/^verdict //p' "$summary" 2>/dev/null)
  case "$status:$verdict" in
    0:MET) result=MET ;;
    1:MISSED) result=MISSED; [[ $worst -lt 1 ]] && worst=1 ;;
    *) result="ERROR (status $status)"; worst=2
       grep -E "FLAT ERROR|^Error" "$log" | head -5 ;;
  esac
  if [[ -f $summary ]]; then
    cat "$summary" >> "$report"
  else
    echo "flat timing, mode $mode, corner $corner: no summary, see $log" >> "$report"
  fi
  echo >> "$report"
  echo "FLAT $session $result in $(( $(date +%s) - session_started )) s, see $out/$session"
done

verdicts=(PASS FAIL ERROR)
echo "FLAT TIME total $(( $(date +%s) - started )) s"
echo "FLAT report $report"
echo "FLAT_TIMING $stage ${verdicts[$worst]}"
exit $worst
