#!/usr/bin/env bash
# =============================================================================
# layout_picture.sh : layout picture of one level's database
# =============================================================================
# scripts/layout_picture.sh ODB PNG [EXTRA_LEF ...]
set -euo pipefail

odb=$(realpath "$1")
png=$(realpath -m "$2")
shift 2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "read_db $odb" > "$work/def.tcl"
echo "write_def $work/layout.def" >> "$work/def.tcl"
openroad -threads 1 -exit "$work/def.tcl" > "$work/def.log" 2>&1 || { cat "$work/def.log"; exit 1; }

lefs=$(ls "$platform"/asap7_tech_1x_201209.lef "$platform"/asap7sc7p5t_28_*_1x_220121a.lef \
          "$platform"/fakeram7_64x256.lef "$platform"/fakeram_256x64.lef "$platform"/fakeregfile_128x64.lef | paste -sd,)
for extra in "$@"; do
  lefs="$lefs,$(realpath "$extra")"
done
klayout -zz -r "$(dirname "$0")/layout_picture.py" -rd def="$work/layout.def" -rd png="$png" -rd lefs="$lefs"
test -s "$png"
