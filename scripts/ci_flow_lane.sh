#!/usr/bin/env bash
# =============================================================================
# ci_flow_lane.sh : lane through global placement, then early sign-off
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
ci_dir=${CI_DIR:-$root/build/ci}
started=$(date +%s)

# The flow's own makefile runs one stage at a time, whatever jobs and flags
# the calling make passes down.
orfs() {
  local level=$1
  shift
  MAKEFLAGS= MFLAGS= make -j1 --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$ci_dir/$level" NUM_CORES=4 "$@"
}

results() {
  echo "$ci_dir/$1/results/asap7/$1/base"
}

elapsed() {
  echo "CI TIME $1 $(( $(date +%s) - started )) s"
}

# -----------------------------------------------------------------------------
# Lane: synthesis, floorplan and global placement
# -----------------------------------------------------------------------------
rm -rf "$ci_dir/sgc_lane"
mkdir -p "$ci_dir"
checks_failed=0
if ! orfs sgc_lane 3_3_place_gp > "$ci_dir/sgc_lane.flow.log" 2>&1; then
  echo "CHECK FAIL flow: sgc_lane did not reach global placement, see $ci_dir/sgc_lane.flow.log"
  checks_failed=1
fi
placed=$(results sgc_lane)/3_3_place_gp.odb
elapsed placed

# -----------------------------------------------------------------------------
# Checks of the placed lane, one session a mode
# -----------------------------------------------------------------------------
for mode in func shift; do
  [[ -f $placed ]] || break
  log=$ci_dir/sgc_lane/checks_$mode.log
  if ! orfs sgc_lane run RUN_SCRIPT="$root/scripts/ci_flow_checks.tcl" RUN_LOG_NAME_STEM=ci_checks_$mode \
       CI_MODE=$mode CI_ODB="$placed" CI_SDC="$root/constraints/sgc_lane_$mode.sdc" > "$log" 2>&1; then
    checks_failed=1
  fi
  grep -E "^CHECK FAIL|^CI CHECKS" "$log" || true

  # any STA warning while the SDC is read means a constraint that matched nothing
  if sed -n '/^CI SDC BEGIN/,/^CI SDC END/p' "$log" | grep -E "\[WARNING STA-|^Warning" ; then
    echo "CHECK FAIL constraints: warnings while reading constraints/sgc_lane_$mode.sdc"
    checks_failed=1
  fi
  if ! grep -q "^CI CHECKS" "$log"; then
    echo "CHECK FAIL session: the checks of mode $mode did not finish, see $log"
    checks_failed=1
  fi
done

# floorplan and scan targets of the placed lane
if [[ -f $placed ]] && ! python3 scripts/check_floorplan.py sgc_lane --odb "$placed" > "$ci_dir/sgc_lane/check_floorplan.log" 2>&1; then
  tail -5 "$ci_dir/sgc_lane/check_floorplan.log"
  echo "CHECK FAIL floorplan: see $ci_dir/sgc_lane/check_floorplan.log"
  checks_failed=1
fi
elapsed checked

# -----------------------------------------------------------------------------
# Control and top: synthesized netlists
# -----------------------------------------------------------------------------
synth_failed=0
for level in sgc_ctrl sgc_top; do
  rm -rf "${ci_dir:?}/$level"
  if ! orfs "$level" "$(results "$level")/1_2_yosys.v" > "$ci_dir/$level.synth.log" 2>&1; then
    echo "CHECK FAIL synthesis: $level, see $ci_dir/$level.synth.log"
    synth_failed=1
  fi
done
elapsed synthesized

# -----------------------------------------------------------------------------
# Early sign-off of every level
# -----------------------------------------------------------------------------
early_failed=0
if [[ -f $placed ]]; then
  signoff run signoff/sgc_lane.toml --early "$placed" --out "$ci_dir/signoff/sgc_lane.early" || early_failed=1
else
  echo "CHECK FAIL early: sgc_lane has no placed database to judge"
  early_failed=1
fi
for level in sgc_ctrl sgc_top; do
  netlist=$(results "$level")/1_2_yosys.v
  if [[ ! -f $netlist ]]; then
    echo "CHECK FAIL early: $level has no netlist to judge"
    early_failed=1
    continue
  fi
  signoff run "signoff/$level.toml" --early "$netlist" --out "$ci_dir/signoff/$level.early" || early_failed=1
done
elapsed early

if (( checks_failed || synth_failed || early_failed )); then
  echo "CI FLOW FAIL (checks $checks_failed, synthesis $synth_failed, early sign-off $early_failed)"
  exit 1
fi
echo "CI FLOW PASS"
