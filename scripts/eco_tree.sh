#!/usr/bin/env bash
# =============================================================================
# eco_tree.sh : patched copy of the sources for the ECO revision
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: scripts/eco_tree.sh TREE [PATCH ...]" >&2
  exit 2
fi
tree=$1
shift

# The tree is built beside its final place and moved in only when every patch
# applied, so that a failed patch never leaves a half-patched tree in use.
work=$tree.new
rm -rf "$work"
mkdir -p "$work"

# frozen sources
for folder in rtl tb models model tests constraints designs; do
  cp -a "$folder" "$work/"
done
find "$work" -name __pycache__ -type d -prune -exec rm -rf {} +

# patches in name order
for file in "$@"; do
  echo "eco_tree: applying $file"
  if ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$work" -i "$(realpath "$file")"; then
    echo "eco_tree: $file does not apply" >&2
    rm -rf "$work"
    exit 1
  fi
done

rm -rf "$tree"
mv "$work" "$tree"
