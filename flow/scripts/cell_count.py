#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cells of a synthesized level by kind and Vt
# =============================================================================

import collections
import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+\S+\s+([A-Za-z0-9_]+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(stat_path):
    # With kept hierarchy the report ends in a section that counts each
    # module's cells once for every instance, so only that section is read.
    with open(stat_path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        if line.startswith("=== design hierarchy ==="):
            lines = lines[number:]
            break
    cells = collections.Counter()
    for line in lines:
        match = CELL.match(line.rstrip())
        if match and (FLAVOUR.search(match.group(2)) or match.group(2).startswith("fake")):
            cells[match.group(2)] += int(match.group(1))
    return cells


def main():
    cells = count(sys.argv[1])
    total = sum(cells.values())
    flavours = collections.Counter()
    kinds = collections.Counter()
    for name, number in cells.items():
        flavour = FLAVOUR.search(name)
        flavours[NAMES[flavour.group(1)] if flavour else "macro"] += number
        if re.match(r"(DFF|SDF)", name):
            kinds["flops"] += number
        elif name.startswith("ICG"):
            kinds["clock gates"] += number
        elif re.match(r"(BUF|TIE)", name):
            kinds["buffers and ties"] += number
        elif name.startswith("fake"):
            kinds["macros"] += number
    print(f"cells {total}")
    for name in ("flops", "clock gates", "buffers and ties", "macros"):
        print(f"  {name:18s} {kinds[name]:7d}")
    for name, number in sorted(flavours.items()):
        print(f"  {name:18s} {number:7d}  {100.0 * number / total:5.1f}%")


if __name__ == "__main__":
    main()
