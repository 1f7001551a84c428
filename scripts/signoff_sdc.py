#!/usr/bin/env python3
# =============================================================================
# signoff_sdc.py : the SDC files that a sign-off configuration reads for a mode
# =============================================================================
#
# Usage: scripts/signoff_sdc.py CONFIG MODE
#
# Prints, one a line and in the order listed, the SDC files of the [[mode]]
# named MODE in the sign-off configuration CONFIG (signoff/*.toml), as paths
# from the repository's root. The hand-off (scripts/handoff.sh) writes each
# mode's SDC from this list, so that it holds what sign-off judged.
# Exits 1, printing nothing on stdout, when the configuration can't be read,
# names no such mode, or lists no SDC file for it.

import sys
import tomllib


def mode_sdc(config, mode):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    found = [entry for entry in data.get("mode", []) if entry.get("name") == mode]
    if len(found) != 1:
        raise ValueError(f"{config}: {len(found)} modes named '{mode}', expected 1")
    files = found[0].get("sdc")
    if not isinstance(files, list) or not files or not all(isinstance(f, str) and f for f in files):
        raise ValueError(f"{config}: mode '{mode}' lists no SDC files")
    return files


def main():
    if len(sys.argv) != 3:
        print("usage: scripts/signoff_sdc.py CONFIG MODE", file=sys.stderr)
        return 2
    try:
        files = mode_sdc(sys.argv[1], sys.argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"signoff_sdc.py: {error}", file=sys.stderr)
        return 1
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
