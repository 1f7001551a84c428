#!/usr/bin/env bash
# =============================================================================
# reset4.sh : four-state reset simulation of one level in Icarus
# =============================================================================
set -uo pipefail

# netlist paths may be given from anywhere
caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

if (( $# < 1 )); then
  echo "usage: scripts/reset4.sh LEVEL [NETLIST [PARTITION_NETLIST ...]]"
  echo "RESET4 FAIL no level given"
  exit 2
fi

level=$1
shift
netlists=()
for netlist in "$@"; do
  [[ $netlist == /* ]] || netlist=$caller/$netlist
  netlists+=("$netlist")
done

fail() {
  echo "RESET4 FAIL $level $*"
  echo "RESET4 RESULT $level FAIL"
  exit 1
}

case $level in
  sgc_lane) units=(common lane) ;;
  sgc_ctrl) units=(common ctrl) ;;
  sgc_top)  units=(common ctrl lane top) ;;
  *)        fail "unknown level (sgc_lane, sgc_ctrl or sgc_top)" ;;
esac

# RESET4_RTL points at a copy of rtl/ when a changed file is tried.
rtl=${RESET4_RTL:-$root/rtl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cycles=${RESET4_CYCLES:-700}
time_limit=${RESET4_TIMEOUT:-3600}

# The checked cycles must reach past the 512-cycle drain window.
[[ $cycles =~ ^[0-9]+$ ]] && (( cycles >= 600 )) || fail "RESET4_CYCLES=$cycles, at least 600 needed"

if (( ${#netlists[@]} )); then
  mode=netlist
else
  mode=rtl
fi
work=${RESET4_DIR:-$root/build/reset4}/$level.$mode

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
echo "RESET4 NOTE $level $(iverilog -V 2>&1 | head -1)"

need() {
  [[ -f $1 ]] || fail "file $1 is missing"
}

rm -rf "$work"
mkdir -p "$work"
command_file=$work/files.f
echo "+timescale+1ns/1ps" > "$command_file"

# The package gives the testbench its widths, also for a netlist.
need "$rtl/common/sgc_pkg.sv"
echo "$rtl/common/sgc_pkg.sv" >> "$command_file"

if [[ $mode == rtl ]]; then
  for unit in "${units[@]}"; do
    sources=("$rtl/$unit"/*.sv)
    need "${sources[0]}"
    for file in "${sources[@]}"; do
      [[ $file == */sgc_pkg.sv ]] || echo "$file" >> "$command_file"
    done
  done
  need "$root/tb/cells/ICGx4_ASAP7_75t_R.sv"
  echo "$root/tb/cells/ICGx4_ASAP7_75t_R.sv" >> "$command_file"
else
  for netlist in "${netlists[@]}"; do
    need "$netlist"
    echo "$netlist" >> "$command_file"
  done

  cell_dir=$flow_home/platforms/asap7/verilog/stdcell
  cell_models=("$cell_dir"/asap7sc7p5t_*.v)
  need "${cell_models[0]}"

  # The kit installs models of the RVT cells only. Every other threshold
  # flavour in the netlist is simulated with the RVT model renamed, because
  # the flavours share their logic function.
  flavours=$(grep -ohE '_ASAP7_75t_[A-Z]+\b' "${netlists[@]}" | sed 's/_ASAP7_75t_//' | sort -u)
  for flavour in $flavours; do
    for model in "${cell_models[@]}"; do
      if [[ $flavour == R ]]; then
        echo "$model" >> "$command_file"
      else
        renamed=$work/$(basename "$model" .v)_as_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$renamed"
        echo "$renamed" >> "$command_file"
      fi
    done
    if [[ $flavour != R ]]; then
      echo "RESET4 NOTE $level cells _ASAP7_75t_$flavour use the RVT models of $cell_dir renamed"
    fi
  done
fi

macro_models=("$root"/models/*.sv)
need "${macro_models[0]}"
printf '%s\n' "${macro_models[@]}" >> "$command_file"

bench=$root/tests/reset4
for file in reset4_pkg.sv reset4_probe.sv reset4_data_probe.sv "${level}_reset4.sv"; do
  need "$bench/$file"
  echo "$bench/$file" >> "$command_file"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
# Icarus reads no concurrent assertion, so -gsupported-assertions drops them.
if [[ $mode == rtl ]]; then
  dropped=$(grep -h 'assert property' $(grep '\.sv$' "$command_file" | grep "^$rtl/") | wc -l)
  echo "RESET4 NOTE $level $dropped concurrent assertions in the RTL are not evaluated by Icarus"
fi

started=$(date +%s)
iverilog -g2012 -gsupported-assertions -s "${level}_reset4" -o "$work/sim.vvp" -c "$command_file" \
  > "$work/compile.log" 2>&1
status=$?
if (( status != 0 )); then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -20
  fail "compile failed (exit $status), see $work/compile.log"
fi

# every construct that Icarus reads only in part, once with its count
grep -o 'sorry: .*' "$work/compile.log" | sed 's/ (the process will be sensitive.*//' | sort | uniq -c |
  while read -r count message; do
    echo "RESET4 NOTE $level compile, $count times: $message"
  done
echo "RESET4 TIME $level $mode compile $(( $(date +%s) - started )) s"

# -----------------------------------------------------------------------------
# Passes: valid inputs 0 through the resets, then unknown through the resets
# -----------------------------------------------------------------------------
failed=0
total=0
for pass in valid_0 valid_x; do
  log=$work/$pass.log
  options=("+cycles=$cycles")
  [[ $pass == valid_x ]] && options+=("+valid_x")

  started=$(date +%s)
  timeout "$time_limit" vvp -n "$work/sim.vvp" "${options[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - started ))

  grep '^RESET4 NOTE' "$log"
  grep -E '^RESET4 (PASS|FAIL) .* control ' "$log"
  grep -E '^RESET4 (PASS|FAIL) .* data ' "$log"
  echo "RESET4 TIME $level $mode $pass $seconds s"

  if (( status == 124 )); then
    echo "RESET4 FAIL $level $pass timed out after $time_limit s"
    failed=1
    continue
  fi
  if (( status != 0 )); then
    tail -5 "$log"
    echo "RESET4 FAIL $level $pass simulation ended with exit $status"
    failed=1
    continue
  fi

  end=$(grep "^RESET4 END $level $pass " "$log")
  if [[ -z $end ]]; then
    tail -5 "$log"
    echo "RESET4 FAIL $level $pass simulation ended without its result line"
    failed=1
    continue
  fi
  echo "$end"

  checks=$(awk '{print $6}' <<< "$end")
  failures=$(awk '{print $8}' <<< "$end")
  lines=$(grep -cE '^RESET4 (PASS|FAIL) ' "$log")
  if [[ ! $checks =~ ^[0-9]+$ ]] || (( checks == 0 || lines != checks )); then
    echo "RESET4 FAIL $level $pass result line and check lines disagree ($lines lines, $end)"
    failed=1
  fi
  if (( failures != 0 )) || grep -q '^RESET4 FAIL ' "$log"; then
    failed=1
  fi
  total=$(( total + checks ))
done

if (( failed )); then
  echo "RESET4 RESULT $level $mode FAIL"
  exit 1
fi
echo "RESET4 RESULT $level $mode PASS, $total checks"
