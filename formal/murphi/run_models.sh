#!/usr/bin/env bash
# =============================================================================
# run_models.sh : generate, build and run the Murphi models
# =============================================================================

set -u

model_dir=${MODEL_DIR:-$(cd "$(dirname "$0")" && pwd)}
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_BUILD:-$repo/build/murphi}
rumur=${RUMUR:-rumur}
cc=${CC:-gcc}
limit=${MODEL_TIME_LIMIT:-300}

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
for tool in "$rumur" "$cc" timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL tools: $tool not found"
    exit 1
  fi
done
if ! [ "$limit" -ge 1 ] 2> /dev/null || [ "$limit" -gt 300 ]; then
  echo "FAIL time limit: $limit s is not within 1 to 300 s"
  exit 1
fi
mkdir -p "$build" || { echo "FAIL build folder: cannot create $build"; exit 1; }

failures=0

# -----------------------------------------------------------------------------
# One run: name, model file, switches set to 0 (comma-separated, or -),
# expected error (or -)
# -----------------------------------------------------------------------------
# A failing variant runs on one thread, so that its search order, and with it
# the counterexample, is the same on every run.
run() {
  local name=$1 model=$2 switch=$3 expect=$4
  local threads=4
  [ "$expect" = "-" ] || threads=1
  local source=$model_dir/$model
  local work=$build/$name.m
  local log=$build/$name.log

  if [ ! -f "$source" ]; then
    echo "FAIL $name: $source missing"
    failures=$((failures + 1))
    return
  fi

  # A variant differs from its model in exactly its switch lines.
  cp "$source" "$work"
  if [ "$switch" != "-" ]; then
    local names count=0 one
    IFS=, read -r -a names <<< "$switch"
    for one in "${names[@]}"; do
      sed -E -i "s/^(  $one +: )1;\$/\\10;/" "$work"
      count=$((count + 1))
    done
    if [ "$(diff "$source" "$work" | grep -c '^>')" != "$count" ]; then
      echo "FAIL $name: switch $switch not found in $model"
      failures=$((failures + 1))
      return
    fi
  fi

  if ! "$rumur" --threads "$threads" --output "$build/$name.c" "$work" > "$log" 2>&1; then
    echo "FAIL $name: rumur rejected the model, see $log"
    failures=$((failures + 1))
    return
  fi
  if ! "$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: compile failed, see $log"
    failures=$((failures + 1))
    return
  fi

  local start end status
  start=$(date +%s)
  timeout "$limit" "$build/$name" >> "$log" 2>&1
  status=$?
  end=$(date +%s)
  local seconds=$((end - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  local found
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//')

  if [ "$status" = 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = "-" ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: no error, $states states, $seconds s"
    else
      echo "FAIL $name: exit $status, ${found:-no error line}, see $log"
      failures=$((failures + 1))
    fi
    return
  fi

  if [ "$status" != 0 ] && grep -q 'error(s) found' "$log" && printf '%s\n' "$found" | grep -qF "$expect"; then
    echo "PASS $name: fails as expected ($expect), $seconds s"
  else
    echo "FAIL $name: expected \"$expect\", got exit $status, ${found:-no error line}, see $log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Specified rules
# -----------------------------------------------------------------------------
run sgc_order_msgs   sgc_order_msgs.m  - -
run sgc_hazard_pipe  sgc_hazard_pipe.m - -

# -----------------------------------------------------------------------------
# Rules as first planned, which must fail
# -----------------------------------------------------------------------------
run sgc_order_msgs_unordered_src sgc_order_msgs.m  ORDERED_SRC_PULSES \
  "every copy still on a held line is in the request's mask"
run sgc_order_msgs_unordered_dst sgc_order_msgs.m  ORDERED_DST_PULSES \
  "every copy still on a held line is in the request's mask"
run sgc_order_msgs_no_drain_hold sgc_order_msgs.m  DRAIN_HOLD         \
  "host write granted while a write from before rst_n can still land"
run sgc_hazard_pipe_free_rule    sgc_hazard_pipe.m FREE_RULE          \
  "a valid entry is overwritten"

# -----------------------------------------------------------------------------
# Split check-and-insert without one of its bypasses, which must fail
# -----------------------------------------------------------------------------
run sgc_hazard_pipe_same_cycle   sgc_hazard_pipe.m SAME_CYCLE_CHECK   \
  "every copy still on a held line is in the request's mask"
run sgc_hazard_pipe_last_grant   sgc_hazard_pipe.m LAST_GRANT_CHECK   \
  "in-flight copies never overlap"
run sgc_hazard_pipe_request_last_grant sgc_hazard_pipe.m REQUEST_LAST_GRANT_CHECK \
  "every copy still on a held line is in the request's mask"

# -----------------------------------------------------------------------------
# Request side on the entry flops, which needs no request bypass
# -----------------------------------------------------------------------------
run sgc_hazard_pipe_current_request_state sgc_hazard_pipe.m \
  STALE_REQUEST_STATE,REQUEST_LAST_GRANT_CHECK -

if [ "$failures" != 0 ]; then
  echo "FAIL models: $failures run(s) failed"
  exit 1
fi
echo "PASS models: all runs as expected"
