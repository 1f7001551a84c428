#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py : the hand-off reads, for each mode, the SDC files that
#                        sign-off reads
# =============================================================================
#
# Usage: scripts/check_handoff_sdc.py [--root TREE]
#
# For each revision (base, eco), level and mode, the SDC files that
# scripts/handoff.sh hands to the timer when it writes the mode's SDC must be
# the files that the level's sign-off configuration lists for that mode, in
# the same order. The check runs the hand-off of TREE (the repository that
# holds this script by default) in a scratch copy of its scripts, constraints
# and sign-off configurations, with empty stand-ins for the built views and a
# stand-in for make that records the files it is given instead of starting
# the timer. The configurations are read here with Python's own TOML reader,
# not with the hand-off's.
#
# Sign-off configuration of each level and revision, as the Makefile's
# sign-off targets run them: signoff-LEVEL reads signoff/LEVEL.toml, and
# signoff-eco reads signoff/sgc_lane_eco.toml and signoff/sgc_top_eco.toml.
# Control is the same in both revisions, so its ECO views answer to
# signoff/sgc_ctrl.toml.
#
# Prints one line a level, revision and mode, and CHECK HANDOFF SDC PASS or
# FAIL; exits 1 on any mismatch and on anything that stops the check from
# running (a missing file, a hand-off that fails, a mode the stand-in never
# saw).

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

LEVELS = ("sgc_lane", "sgc_ctrl", "sgc_top")
MODES = ("func", "shift")
CONFIG = {
    ("base", "sgc_lane"): "signoff/sgc_lane.toml",
    ("base", "sgc_ctrl"): "signoff/sgc_ctrl.toml",
    ("base", "sgc_top"): "signoff/sgc_top.toml",
    ("eco", "sgc_lane"): "signoff/sgc_lane_eco.toml",
    ("eco", "sgc_ctrl"): "signoff/sgc_ctrl.toml",
    ("eco", "sgc_top"): "signoff/sgc_top_eco.toml",
}

# Stand-in for make: records the SDC files and the output of each call, and
# writes a one-line output file so that the hand-off goes on.
STUB_MAKE = """#!/usr/bin/env bash
sdc=; out=; found=0
for word in "$@"; do
  case $word in
    SGC_HANDOFF_SDC=*) sdc=${word#SGC_HANDOFF_SDC=}; found=$((found + 1)) ;;
    SGC_HANDOFF_OUT=*) out=${word#SGC_HANDOFF_OUT=} ;;
  esac
done
if [ "$found" -ne 1 ] || [ -z "$out" ]; then
  echo "stand-in make: expected one SGC_HANDOFF_SDC and an SGC_HANDOFF_OUT: $*" >&2
  exit 1
fi
printf '%s\\t%s\\n' "$out" "$sdc" >>"$SGC_CHECK_RECORD"
echo "# stand-in" >"$out"
"""


def fail(message):
    print(f"check_handoff_sdc: {message}")
    print("CHECK HANDOFF SDC FAIL")
    sys.exit(1)


def expected_sdc(root, config, mode):
    with open(root / config, "rb") as handle:
        data = tomllib.load(handle)
    found = [entry for entry in data.get("mode", []) if entry.get("name") == mode]
    if len(found) != 1 or not found[0].get("sdc"):
        fail(f"{config}: no single mode '{mode}' with SDC files")
    return [str(root / path) for path in found[0]["sdc"]]


def stand_in_views(scratch):
    files = []
    for level in LEVELS:
        base = f"build/{level}/results/asap7/{level}/base"
        files += [f"{base}/6_final.{ext}" for ext in ("gds", "odb", "v", "spef")]
        files += [f"build/{level}/abstract/{level}.lef"]
        files += [f"build/{level}/abstract/{level}_{c}.lib" for c in ("slow", "typical", "fast")]
    eco = "build/sgc_lane/results/asap7/sgc_lane/eco"
    files += [f"{eco}/6_final.{ext}" for ext in ("gds", "odb", "v", "spef")]
    for level in ("sgc_lane", "sgc_top"):
        files += [f"build/{level}/abstract_eco/{level}.lef"]
        files += [f"build/{level}/abstract_eco/{level}_{c}.lib" for c in ("slow", "typical", "fast")]
    files += ["build/sgc_top/results/asap7/sgc_top/eco/6_final.gds"]
    for name in files:
        path = scratch / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("stand-in\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(Path(__file__).resolve().parents[1]))
    args = parser.parse_args()
    source = Path(args.root).resolve()
    for name in ("scripts/handoff.sh", "signoff", "constraints"):
        if not (source / name).exists():
            fail(f"{source / name} is missing")

    with tempfile.TemporaryDirectory() as temp:
        scratch = Path(temp) / "tree"
        scratch.mkdir()
        for name in ("scripts", "signoff", "constraints"):
            shutil.copytree(source / name, scratch / name)
        # the ECO revision's copy of the sources (scripts/eco_tree.sh) patches
        # no constraint file
        shutil.copytree(source / "constraints", scratch / "build/eco/tree/constraints")
        stand_in_views(scratch)
        stub = Path(temp) / "bin"
        stub.mkdir()
        (stub / "make").write_text(STUB_MAKE)
        (stub / "make").chmod(0o755)
        record = Path(temp) / "record.txt"
        record.write_text("")
        env = dict(os.environ, PATH=f"{stub}{os.pathsep}{os.environ.get('PATH', '')}",
                   FLOW_HOME=str(Path(temp) / "flow"), SGC_CHECK_RECORD=str(record))

        failed = 0
        for revision in ("base", "eco"):
            for level in LEVELS:
                run = subprocess.run(["bash", str(scratch / "scripts/handoff.sh"), revision, level],
                                     env=env, capture_output=True, text=True, timeout=120)
                if run.returncode != 0:
                    print(run.stdout + run.stderr, end="")
                    fail(f"the hand-off of {revision} {level} exited with {run.returncode}")
        calls = {}
        for line in record.read_text().splitlines():
            out, sdc = line.split("\t")
            calls[out] = sdc.split()
        for revision in ("base", "eco"):
            for level in LEVELS:
                for mode in MODES:
                    out = str(scratch / f"build/handoff/{revision}/{level}/{level}_{mode}.sdc")
                    want = expected_sdc(scratch, CONFIG[(revision, level)], mode)
                    got = calls.get(out)
                    if got is None:
                        fail(f"the hand-off wrote no {mode} SDC for {revision} {level}")
                    shown = lambda files: " ".join(os.path.relpath(f, scratch) for f in files)
                    if got == want:
                        print(f"PASS  {revision:<4} {level:<8} {mode:<5}  {shown(got)}")
                    else:
                        failed += 1
                        print(f"FAIL  {revision:<4} {level:<8} {mode:<5}  hand-off reads {shown(got)};"
                              f" {CONFIG[(revision, level)]} lists {shown(want)}")
        if len(calls) != 2 * len(LEVELS) * len(MODES):
            fail(f"{len(calls)} SDC files written, expected {2 * len(LEVELS) * len(MODES)}")
    print(f"CHECK HANDOFF SDC {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
