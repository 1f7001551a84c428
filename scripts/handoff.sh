#!/usr/bin/env bash
# =============================================================================
# handoff.sh : hand-off views of one level and revision
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD

revision=${1:-}
level=${2:-}
case $revision/$level in
  base/sgc_lane|base/sgc_ctrl|base/sgc_top|eco/sgc_lane|eco/sgc_ctrl|eco/sgc_top) ;;
  *)
    echo "usage: scripts/handoff.sh base|eco sgc_lane|sgc_ctrl|sgc_top"
    echo "HANDOFF FAIL: unknown revision or level: '$revision' '$level'"
    exit 2
    ;;
esac

# sources of each view
results=build/$level/results/asap7/$level/base
views=build/$level/abstract
gds=$results/6_final.gds
odb=$results/6_final.odb
variant=base
if [ "$revision" = eco ]; then
  case $level in
    sgc_lane)
      results=build/sgc_lane/results/asap7/sgc_lane/eco
      views=build/sgc_lane/abstract_eco
      gds=$results/6_final.gds
      odb=$results/6_final.odb
      variant=eco
      ;;
    sgc_top)
      # the ECO top is the base top's layout with the ECO lane inside
      views=build/sgc_top/abstract_eco
      gds=build/sgc_top/results/asap7/sgc_top/eco/6_final.gds
      ;;
  esac
fi

out=build/handoff/$revision/$level
rm -rf "$out"
mkdir -p "$out"

need() {
  if [ ! -s "$1" ]; then
    echo "HANDOFF FAIL: $revision $level: missing or empty $1"
    exit 1
  fi
}

# layout, abstract, timing views and netlist
need "$gds"
cp "$gds" "$out/$level.gds"
need "$views/$level.lef"
cp "$views/$level.lef" "$out/$level.lef"
for corner in slow typical fast; do
  need "$views/${level}_$corner.lib"
  cp "$views/${level}_$corner.lib" "$out/${level}_$corner.lib"
done
need "$results/6_final.v"
cp "$results/6_final.v" "$out/$level.v"

# The kit's extraction rules hold one model, so the three corners' SPEF
# files carry the same parasitics.
need "$results/6_final.spef"
for corner in slow typical fast; do
  cp "$results/6_final.spef" "$out/${level}_$corner.spef"
done

# Constraints of each mode, one session a mode: the SDC files that the
# level's sign-off configuration lists for the mode, read in its order, so
# that each hand-off SDC holds what sign-off judged in that level, mode and
# revision. Control is the same in both revisions.
config=signoff/$level.toml
case $revision/$level in
  eco/sgc_lane|eco/sgc_top) config=signoff/${level}_eco.toml ;;
esac
need "$config"
need "$odb"
for mode in func shift; do
  files=$(python3 scripts/signoff_sdc.py "$config" "$mode") || {
    echo "HANDOFF FAIL: $revision $level: $config gives no SDC files for $mode"
    exit 1
  }
  sdc_paths=
  for file in $files; do
    need "$file"
    sdc_paths="$sdc_paths${sdc_paths:+ }$root/$file"
  done
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    FLOW_VARIANT=$variant CORNERS=slow run RUN_SCRIPT="$root/flow/scripts/handoff_sdc.tcl" \
    RUN_LOG_NAME_STEM=handoff_${revision}_$mode \
    SGC_HANDOFF_ODB="$root/$odb" SGC_HANDOFF_SDC="$sdc_paths" \
    SGC_HANDOFF_OUT="$root/$out/${level}_$mode.sdc" >"$out/${level}_$mode.sdc.log" 2>&1 || {
    echo "HANDOFF FAIL: $revision $level: the $mode constraints were not written (log $out/${level}_$mode.sdc.log)"
    exit 1
  }
  need "$out/${level}_$mode.sdc"
  rm -f "$out/${level}_$mode.sdc.log"
done

# manifest
(cd "$out" && sha256sum -- * >MANIFEST.sha256)
echo "HANDOFF PASS: $revision $level: $(ls "$out" | wc -l) files in $out"
