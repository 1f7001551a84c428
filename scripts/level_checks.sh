#!/usr/bin/env bash
# =============================================================================
# level_checks.sh : own checks of one level's final database
# =============================================================================
set -uo pipefail

caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  cat <<'EOF'
usage: scripts/level_checks.sh LEVEL

LEVEL is sgc_lane, sgc_ctrl or sgc_top. Results go to build/checks/LEVEL/.
Every level gets the floorplan and scan targets, the scan shift simulation and
the four-state reset simulation on its final netlist. The top also gets flat
timing across the hierarchy and the static IR drop added over the levels.

  LEVEL_CHECKS_DIR        results folder (default build/checks/LEVEL)
  LEVEL_CHECKS_SELFTEST   1: also run each check on broken copies of the
                          level's own netlist, which must fail
  SGC_RESULTS_LANE, SGC_RESULTS_CTRL, SGC_RESULTS_TOP
                          final databases of a level (default
                          build/LEVEL/results/asap7/LEVEL/base)
  SGC_START_ODB           floorplan database for the starting utilization
                          (default 2_floorplan.odb beside the final
                          database; the ECO lane has none of its own and
                          takes the base lane's)
  SGC_SIGNOFF_LANE, SGC_SIGNOFF_CTRL, SGC_SIGNOFF_TOP
                          sign-off run folders whose report.json and
                          ir/VDD.voltage.csv, ir/VSS.voltage.csv the IR sum
                          reads (default build/signoff/LEVEL)
EOF
}

level=${1:-}
case $level in
  sgc_lane|sgc_ctrl|sgc_top) ;;
  -h|--help) usage; exit 0 ;;
  *) usage; echo "LEVEL_CHECKS FAIL: no level or an unknown one: '$level'"; exit 2 ;;
esac

absolute() {
  if [[ $1 == /* ]]; then echo "$1"; else echo "$caller/$1"; fi
}

# folder of a level from SGC_<KIND>_<LANE|CTRL|TOP>, or its default
folder() {
  local variable="SGC_${1}_${2#sgc_}"
  variable=${variable^^}
  if [[ -n ${!variable:-} ]]; then
    absolute "${!variable}"
  else
    echo "$3"
  fi
}

results() {
  folder RESULTS "$1" "$root/build/$1/results/asap7/$1/base"
}

out=$(absolute "${LEVEL_CHECKS_DIR:-$root/build/checks/$level}")
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0
started=$(date +%s)

case $level in
  sgc_top) parts=(sgc_top sgc_lane sgc_ctrl) ;;
  *)       parts=("$level") ;;
esac

# -----------------------------------------------------------------------------
# One check
# -----------------------------------------------------------------------------
# A check passes with exit status 0 and its own pass line in the log. A run
# on a broken input passes when it fails and prints the expected line.
#   check NAME pass|fail PATTERN COMMAND...
check() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  local check_started
  check_started=$(date +%s)
  echo "LEVEL_CHECKS $level $name started"
  echo "command: $*" > "$log"
  "$@" >> "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - check_started ))
  local verdict=FAIL
  if grep -qE -- "$pattern" "$log"; then
    if [[ $want == pass ]] && (( status == 0 )); then
      verdict=PASS
    elif [[ $want == fail ]] && (( status != 0 )); then
      verdict=PASS
    fi
  fi
  [[ $verdict == PASS ]] || failed=1
  printf '%-14s %-4s  exit %-3s %6s s  %s\n' "$name" "$verdict" "$status" "$seconds" "$log" >> "$summary"
  echo "LEVEL_CHECKS $level $name $verdict (exit $status, $seconds s), see $log"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
netlists=()
scan_options=()
for part in "${parts[@]}"; do
  base=$(results "$part")
  for file in 6_final.v scan_chains.txt; do
    if [[ ! -f $base/$file ]]; then
      echo "LEVEL_CHECKS FAIL: $base/$file is missing"
      printf '%-14s %-4s  %s\n' inputs FAIL "$base/$file is missing" >> "$summary"
      failed=1
    fi
  done
  netlists+=("$base/6_final.v")
  scan_options+=(--netlist "$part=$base/6_final.v" --chains "$part=$base/scan_chains.txt")
done
final_odb=$(results "$level")/6_final.odb
if [[ ! -f $final_odb ]]; then
  echo "LEVEL_CHECKS FAIL: $final_odb is missing"
  printf '%-14s %-4s  %s\n' inputs FAIL "$final_odb is missing" >> "$summary"
  failed=1
fi
if (( failed )); then
  echo "LEVEL_CHECKS $level FAIL: inputs missing, nothing run"
  exit 1
fi

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
floorplan_options=()
if [[ -n ${SGC_START_ODB:-} ]]; then
  floorplan_options=(--start-odb "$(absolute "$SGC_START_ODB")")
fi
check floorplan pass "^CHECK_FLOORPLAN $level final PASS" \
  python3 scripts/check_floorplan.py "$level" --final --odb "$final_odb" "${floorplan_options[@]}"

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
SCAN_SHIFT_DIR=$out/scan_shift check scan_shift pass "^SCAN RESULT $level PASS" \
  scripts/scan_shift.sh "${scan_options[@]}" "$level"

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
RESET4_DIR=$out/reset4 check reset4 pass "^RESET4 RESULT $level netlist PASS" \
  scripts/reset4.sh "$level" "${netlists[@]}"

# -----------------------------------------------------------------------------
# Broken copies of the level's own netlist
# -----------------------------------------------------------------------------
if [[ ${LEVEL_CHECKS_SELFTEST:-0} == 1 ]]; then
  SCAN_SHIFT_DIR=$out/scan_shift check scan_selftest pass "^SCAN SELFTEST $level PASS" \
    scripts/scan_shift.sh "${scan_options[@]}" --selftest "$level"

  RESET4_DIR=$out/reset4 check reset4_inject fail "^RESET4 FAIL $level .* control .* unknown" \
    scripts/reset4.sh "$level" "${netlists[@]}" --inject
fi

# -----------------------------------------------------------------------------
# Flat timing and the added IR drop, at the top
# -----------------------------------------------------------------------------
if [[ $level == sgc_top ]]; then
  SGC_FLAT_DIR=$out/flat_timing \
    SGC_FLAT_RESULTS_LANE=$(results sgc_lane) SGC_FLAT_RESULTS_CTRL=$(results sgc_ctrl) \
    SGC_FLAT_RESULTS_TOP=$(results sgc_top) \
    check flat_timing pass "^FLAT_TIMING final PASS" scripts/flat_timing.sh final

  check ir_sum pass "^IR_SUM PASS" \
    python3 scripts/ir_sum.py \
      --lane "$(folder SIGNOFF sgc_lane "$root/build/signoff/sgc_lane")" \
      --ctrl "$(folder SIGNOFF sgc_ctrl "$root/build/signoff/sgc_ctrl")" \
      --top "$(folder SIGNOFF sgc_top "$root/build/signoff/sgc_top")"
fi

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
echo "LEVEL_CHECKS $level summary, $(( $(date +%s) - started )) s:"
cat "$summary"
if (( failed )); then
  echo "LEVEL_CHECKS $level FAIL"
  exit 1
fi
echo "LEVEL_CHECKS $level PASS"
